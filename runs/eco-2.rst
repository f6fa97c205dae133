ECO flops placed by their logic
===============================

In release 1.0 the ECO revision's worst functional setup path at the slow
corner ended at a new flop, and its clock slew at the registers rose from the
base's 71 ps to 138 ps::

    setup/func/slow_1p08V_125C 0.24432 ns, u_ctx_pipe.e3_event[156]$_DFF_P_/Q to u_ctx_pipe.held_pulse$_DFF_PP0_/D

The ECO stage had hung each new flop on the nearest leaf with a free slot and
left it where the patch put it, so new flops sat up to 346 um from their leaf,
and a ``sg13g2_nor3_1`` of the patch drove 55 fF of wire to ``held_pulse``
(about 1 ns).

Fix
---

``flow/eco.tcl`` now places each new flop beside the gate on its D input and
each of the patch's gates at the median of the cells it joins (the driver
alone on nets of more than 12 pins), over three passes. Each new flop then
takes the nearest free slot of an ungated ``clk_core`` leaf that drives flops
alone and is at least a ``sg13g2_buf_4``. A ``sg13g2_buf_2`` leaf with two
more flops reached 138 ps at the slow corner in trial e1, with its flops 22 to
42 um away. A flop farther than 60 um (``eco_leaf_reach``) from its leaf is
moved toward it, and the gates that feed only its D input follow. The patch's
own cells are then repaired for setup with every base cell untouched
(``eco_repair_margin`` 0.4 ns, without the last-gasp step, so the clock tree
stays as it is). ``flow/eco_leaf_reach.py`` fails the ECO checks when a new
flop lies beyond the bound. It was seen to fail on release 1.0's ECO (seven
flops over, up to 346 um), with a bound of 1 um, with a missing file and on
the base compared with itself. ``flow/eco_paths.tcl`` reports the worst path
through the new cells in each mode at the slow and fast corners.

Before and after
----------------

Trials on release 1.0's base (run 32). Sign-off figures come from
``--only timing,frozen`` runs, and the path figures from ``flow/eco_paths.tcl``
on the flow's extraction.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (E4)
     - e2, placement only
     - e3, placement and repair
   * - worst functional setup, slow (ns)
     - +0.244
     - +0.806
     - +1.031 (base +1.106)
   * - worst setup through new cells, slow (ns)
     - +0.379
     - +0.790
     - +1.007
   * - worst hold through new cells, slow and fast (ns)
     - +0.386, +0.117
     - +0.372, +0.103
     - +0.372, +0.103
   * - worst setup through new cells, fast (ns)
     - +4.893
     - +5.046
     - +5.135
   * - clock slew at registers, typical (ps)
     - 138.1
     - 70.57
     - 70.57 (base 70.57)
   * - farthest new flop from its leaf (um)
     - 346.0
     - 46.2
     - 46.2
   * - cells added, removed, moved, resized
     - 94, 6, 0, 0
     - 95, 6, 0, 0
     - 110, 6, 0, 0
   * - frozen check, equivalence with the patched RTL
     - pass, EQUIVALENT
     - pass, not run
     - pass, EQUIVALENT

The one path through new cells that stays below the base's +1.106 ns is
``hit1_q`` to ``result[56]`` at +1.031 ns. The patch puts two levels
(``nor2_1``, ``a21oi_2``) on the send decision where the base has one, fed
by the acknowledgment term, which arrives at 5.75 ns. The rest of the path is
base logic, chiefly two ``inv_1`` cells on 60 fF that take 0.85 ns together
and that the ECO may not touch. This is the reserve that the base keeps for
the revision on the send decision. A repair margin of 1.1 ns added 283
buffers, over the ECO's limit of 300 cells with the patch, so 0.4 ns was kept.
The next paths through new cells are ``room_q`` at +1.289 ns and
``result[0]`` at +1.266 ns.

Not checked
-----------

- Trials e1 to e3 ran on release 1.0's base, and trial e4 ran the same
  stages on the base of release 1.1's first attempt, with the same figures as
  e3. Release 1.1 (runs/release-1.1.rst, run E6) carries this placement
  through the whole sign-off and the ECO's checks: setup +1.031 ns, clock
  slew 70.6 ps, 110 cells added, EQUIVALENT, every new flop within 60 um.
- The trials themselves did not run sign-off's routing, DRC, LVS, antenna,
  gate-level simulation, RTL, crossings or power checks. The release run did.
- ``flow/eco_paths.tcl`` reads the flow's nominal extraction: it read 0.14 ns
  optimistic on release 1.0's ECO and 0.024 ns pessimistic on e3 against
  sign-off.
