Wires that the setup repair sees
================================

From run 2 to run 8 the placed design met setup on wires priced from the
global routes (+0.51 to +0.60 ns), while the placement estimate of the same
design read -5.8 to -8.5 ns. Each time the worst path was the write address
from ``u_ctx_pipe.staging_xid`` to a far context macro, through chains of
small inverters with 0.3 to 0.6 pF on one stage.

Run 9 left out the setup repair after placement. The placement estimate then
read -0.415 ns and the global routes -0.075 ns, with the worst paths in the
update loop (``hit1_q`` to ``result[42]``, -0.075 ns). So the inverter
chains were made by the setup repair itself. It had priced the long Metal5
transports with one average wire, which gives them about twice their
capacitance, and sized and split them for a load they do not have.

Run 10 repairs setup once the global routes exist: repair of slew, load and
fanout, legalization, global route, then setup repair on the routed
estimate, legalization and a second global route for the congestion figure.

.. list-table::
   :header-rows: 1

   * - run
     - setup repair on
     - WNS, global routes (ns)
     - WNS, placement estimate (ns)
     - buffers added by setup repair
     - cells resized
   * - 8
     - placement estimate
     - +0.594
     - -8.167
     - 1,682
     - 7,760
   * - 9
     - none
     - -0.075
     - -0.415
     - 0
     - 0
   * - 10
     - global routes
     - +0.633
     - -0.611
     - 287
     - 1,780

Run 10 kept the margin of run 8 with a sixth of the buffers. The slack that
sign-off finds will come from extraction, which this stage does not run.

Run 12 (the settings now committed) gives at the slow corner, with ideal
clocks::

    worst setup slack 0.540 ns
    total negative setup slack 0.000 ns
    worst hold slack -0.659 ns (ideal clocks)

The worst setup path is a DOUT capture beside the east end macro
(``u_ram_ctx5`` to ``gen_slice[5].capture_word[16]``, +0.540 ns), which the
tree will help by clocking the macros early. The next is the arbiter's
pointer into the chain sequencer (``rr_pointer[0]`` to
``chain_evt_data[17]``, +0.569 ns). The worst hold
ends are the macros' B_DIN pins (-0.64 ns), which that same advance covers.
The send decision, taken to ``dma_req0_valid`` and ``dma_req1_valid``, has
+2.02 ns, against the 0.8 ns that the credit rule's revision needs.
