First placement of the synthesized netlist
==========================================

The netlist was synthesized from ``rtl/`` at ``PREFETCH_DEPTH`` 16 with the
project's synthesis script: 25,991 cells, of which 9,163 are registers, and
2.19 mm2 with the macros. The floorplan sized the core to 4,299.84 x
1,043.28 um, 51.9% full with every flop counted as its scan twin. All stages
ran through detailed placement, eight threads, seed 1.

Run 1
-----

Global placement ran at a target density of 0.60. Setup repair after it
worked on the placement estimate, which prices every wire at one average
resistance and capacitance.

The worst path was the write address to the west end of the north strip
(fanout, capacitance, slew, delay, time)::

     2    0.009    0.073    0.325    0.325 v u_ctx_pipe.staging_xid[5]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
     2    0.343    0.825    1.123    3.200 v rebuffer4790/Y (sg13g2_inv_2)
     1    0.533    3.114    4.135   10.155 v rebuffer4789/Y (sg13g2_inv_1)
                   0.318    0.015   12.720 v u_ctx_pipe.u_ram_ctx0.u_macro/B_ADDR[5] (RM_IHPSG13_2P_512x32_c2_bm_bist)
                                    -4.329   slack (VIOLATED)

One ``staging_xid`` register drives the B_ADDR pins of all six context
macros, up to 2.1 mm away, and the repair had strung small inverters along
that wire. Priced on the global routes the same design read +0.611 ns, so
the path is long but not short of time.

The global route overflowed by 43 tracks. The overflows sat on the west and
east edges of the update loop's guide (x = 1,951 and 2,354 um, y = 597 to
677 um) and at the south channel's mouth, where the DMA buses turn. The
picture showed every cell packed into the middle 2 mm of the band at the
target density, with both ends of the band empty. The cells fill only 0.29
of the band's free area.

Fix for run 2
-------------

- Placement density 0.45, so that the logic spreads along the band.
- ``repair_design -max_wire_length 1000``, so long transports get repeaters
  before the setup repair sees them, and the nets of ``scan_en`` and
  ``test_mode`` buffered although they are under case analysis.
- Placed timing priced on the global routes, by layer.

.. list-table::
   :header-rows: 1

   * - run
     - density
     - setup WNS (ns)
     - TNS (ns)
     - overflow (tracks)
   * - 1
     - 0.60
     - -4.329 (placement estimate), +0.611 (global routes)
     - -8.336
     - 43
   * - 2
     - 0.45
     - +0.556 (global routes), -6.386 (placement estimate)
     - 0.000
     - 32

Run 2 met setup, and the placement estimate still failed on the same wire
(see placement-4). The overflow at the loop guide's edges remained
(placement-2).

The write address should be copied into a register beside each context
macro, as the write data is. That removes the 2 mm wire from the cycle into
the macro and is an RTL change.

Floorplan check
---------------

``tests/check_floorplan.py`` passed on run 2 (25 passed, 0 failed). It was
seen to fail on a copy of the placed DEF with context macro 3 turned to FN
and the pin ``hdr_data[5]`` moved to TopMetal2::

    FAIL north strip in R0
    FAIL pin sides and layers hdr_data[5]
    FAIL nothing on TopMetal2
    FAIL signal pins on Metal1 to Metal5
    21 passed, 4 failed

It also fails on the DEF of global placement alone, before legalization,
where port buffers stand in the south channel and in a macro halo
(``FAIL keep-outs``), so it is meant for the DEF after detailed placement.
