First sign-off of the routed layout
===================================

Run 18 routed the netlist at depth 8 with no router violation and passed
sign-off's clock checks, but failed two others::

    fail recovery/scan_shift/slow_1p08V_125C: -0.33137 ns (at least 0), rst_core_n to
         u_ctx_pipe.drop_evt_count[14]$_DFF_PP0_/RESET_B; 29 of 964 endpoints miss, by 4.604 ns in all
    fail port_buffers: 168 ports meet logic with no buffer or pad between: axi_araddr[0], ...

The stages had timed the functional mode alone. In scan shift ``test_mode``
bypasses the reset synchronizer, so the 8 ns bound on the reset runs from the
pin through 19 buffers to the bypass mux (2.85 ns) and on through the whole
reset tree. The functional mode never sees the pin side of the mux, which
case analysis cuts. From the clock tree on, both modes are now timed at both
corners in one session, and the repairs see the shift path too.

The ports had been left without buffers. The clock tree stage now buffers
every input and output before the tree is built, and puts a buffer on
``test_mode`` and ``scan_en`` as well, which the port buffering leaves out
since case analysis holds them.

Run 19 added both, and a scripted fix stage on the routed database that
repairs limits, setup and hold on extracted wires with incremental routing
(67 hold buffers, the routed hold at the slow corner from +0.015 to
+0.101 ns). Sign-off then passed slack, electrical, clocks, placement,
macros, grid, routing and antenna.

In run 19 the macros and clk_axi had been set on the placement estimate.
After routing, clk_core came 0.26 ns earlier at the slow corner and clk_axi
did not, and two macros lost advance::

    clk_core at crossing registers 1.906 ns, clk_axi 2.169 ns (slow)
    advance u_ram_ctx0 0.484 ns, u_ram_status 0.582 ns (slow)

Run 20 sets them on the tree's global routes, and brings clk_axi up with
buffers rather than delay cells, so that it follows clk_core over the
corners.

.. list-table::
   :header-rows: 1

   * - item
     - run 19
     - run 20
   * - setup WNS, sign-off, func slow (ns)
     - +0.651
     - +0.951
   * - setup WNS, sign-off, scan_shift slow (ns)
     - +0.200
     - +0.242
   * - hold WNS, sign-off, worst corner (ns)
     - +0.103
     - +0.101
   * - clk_core / clk_axi at crossing registers, slow (ns)
     - 1.906 / 2.169
     - 1.909 / 1.968
   * - clk_core / clk_axi at crossing registers, fast (ns)
     - 0.888 / 0.922
     - 0.889 / 0.832
   * - macro advance, slow (ns)
     - 0.48 to 0.94
     - 0.68 to 0.94
   * - macro advance, fast (ns)
     - 0.30 to 0.40
     - 0.30 to 0.40
   * - global route overflow (tracks)
     - 6
     - 2
   * - router violations
     - 0
     - 0

The crossing and advance figures are the flow's own, on its extraction.
Sign-off gives for run 20 a clock latency of 2.144 ns, 0.214 ns of skew,
0.112 ns of port skew and 71 ps of clock slew.

The kit's decks ran on the GDS of run 20. LVS passed, with the macros as the
kit's black boxes, and DRC passed with no marker in the main and the extra
rules (100 minutes). The density rules were not run.

Open and unchecked
------------------

- The global route ends with one track over on two or three gcell edges in
  the rows just above descriptor banks 1 and 2 (x = 1,830 and 2,680 um,
  y = 220 to 290 um), under the TopMetal1 straps at x = 1,835 and 2,685 um,
  where the banks' buses run east to west. Detailed routing ended with no
  violation there in runs 17 to 20. A region adjustment of Metal3 in that
  band cut capacity rather than adding it (35 tracks over) and was not kept.
- Sign-off's power and IR-drop checks passed on run 20, with the workload's
  activity at 25.5 mW (7.3 mW of it in the macros, 6.3 mW in the clock) and a
  static drop of 0.084% (1.0 mV), fed at the 215 crossings of each rail. The
  drop per rail is not reported apart. An estimate by the place-and-route
  tool at an activity of 0.1 on every net (99 mW) gave 0.69% on VDD and 0.61%
  on VSS. It was run by hand and is not a stage.

The GDS merge stops on a placed cell whose layout is empty. With an empty
cell put in place of the status macro's layout it printed
``no layout for RM_IHPSG13_1P_512x32_c2_bm_bist`` and wrote no GDS.
