Closure for release 1.3
=======================

Release 1.2 signed off all three revisions, but its base was weaker than
release 1.1's on the same frozen RTL: the flow's timing no longer agreed with
sign-off's, one gate drove an SRAM address with a 1.94 ns edge, the global
route overflowed by 21 tracks, and the ECO revision came out with 209 cells
and +0.115 ns (Twite-CCE design review, review of release 1.2's base). This
record covers the runs that found the causes and the development runs that
the release repeats. Runs 39 and 40 are the base, E10 the ECO revision on
run 40 and M4 the metal revision on E10. N1 and EN1 are a base without decap
and its ECO revision, built on release 1.2's flow.

Timing against sign-off
-----------------------

We read release 1.2's worst path in both tools on the same layout. The
finish stage reported +0.269 ns, sign-off +0.005 ns::

    flow      1.456    6.902 ^ _16737_/Y (sg13g2_xnor2_1)       ...  0.269   slack (MET)
    sign-off  151.0435  1.9395  1.5720  7.1844 ^ _16737_/Y     ...  0.0049  slack (MET)

Three differences added up to the 0.26 ns, and we removed them one at a time
in a timing session on that layout:

==============================================================  ===========
flow's session                                                  setup (ns)
==============================================================  ===========
as the finish stage ran it                                      +0.269
capacitance 1.12 times nominal at slow, 0.88 at fast            -0.246
and sign-off's Liberty views (platform cells, 512x64 SRAM)      -0.064
and OpenROAD's extraction in place of the router's              +0.0042
sign-off                                                        +0.0049
==============================================================  ===========

The router's extraction gave the clock nets with a non-default rule about two
thirds of the resistance that sign-off's gives (``macro_tap45112``: 650
against 1,045 ohm), so the SRAM's capture clock came 0.1 ns early in the
flow. Its capacitance was within 3.5% at the median net. The stages now
write their DEF, extract it with OpenROAD (``flow/extract.tcl``), and read a
copy with the SPEF's capacitance unit at 1.12 for the slow scenes and at 0.88
for the fast ones, as sign-off does. They read the platform's Liberty where
it has a view, and a copy of its 512x64 SRAM view whose ``max_capacitance``
is written as a number, which is the copy that sign-off reads.

The finish stage now writes every endpoint's slack, and
``flow/correlation.py`` compares sign-off's 20 worst functional setup
endpoints at slow and 10 worst hold endpoints at fast with it. In run 40 the
flow's worst setup is +0.798 ns and sign-off's +0.800 ns. 29 of the 30
endpoints agree within 2.2 ps. The thirtieth, ``u_ram_desc0``'s ``A_REN``,
differs by 51 ps, and we read it stage by stage in both timers::

    sign-off  _16742_/Y (a21oi_1)  slew 0.1961   load_slew49867/X  delay 0.4443
    flow      _16742_/Y (a21oi_1)  slew 0.0856   load_slew49867/X  delay 0.3925

Sign-off's timer keeps the worst slew at a pin over all its input arcs, here
from ``B1``, whose own edge is 0.93 ns. The flow's timer keeps the slew of
the path's own arc from ``A1``. Every other stage of that path agrees within
1 ps. The endpoint is named with this cause in
``flow/correlation_explained.tsv``, and any other difference over 20 ps
fails the check. The ECO revision's table (run E10) is the same: 29 within
2.2 ps and the same explained endpoint.

The desc3 address
-----------------

``_16737_`` drives four ``sg13g2_a22oi_1``, one beside each descriptor bank's
address pin, from x = 1,933 to 2,478 um. Its route is about 1.2 times the
span, so it is no detour in the congested channel, and it had sites around
it. No limit was broken at 1.94 ns, since Liberty allows 2.507 ns, so no
repair touched it. Both modes now bound the data paths of every clock at
1.0 ns (``set_max_transition -data_path``), so placement's repair found 1,067
slew violations where it had found 287, and sign-off's electrical check
holds the bound. On release 1.2's layout that check with the new constraints
found 1,397 pins over 1.0 ns at slow.

Decap and global routing
------------------------

The decap stage now runs after the last global route. It counts the nets
whose guides cross each gcell on Metal2 to Metal5 and divides by the gcell's
tracks after the layer adjustments. Gcells above 1.0 and the rows beside the
south channel (600 um either side, 160 um above the strip) take no decap.
Placing it after global routing gives the route's repair every free site, as
release 1.1 had, and keeps the decap off the map that detailed routing then
follows. Global routing ends with 3 tracks over on 3 edges (release 1.2:
21). The decap was not the cause of the 21 tracks, though: N1, release 1.2's
flow without any decap, overflowed by 23. The 3 tracks of run 40 come with
the placement that the transition bound's repair gives, and the overflow
moves with placement (earlier trials gave 3 to 43 tracks, runs/route-3.rst). The stage left 4,298 windows empty and placed 9,433 cells (7,359
``sg13g2_decap_8`` and 2,074 ``sg13g2_decap_4``, 284 pF at the slow corner),
against 20,225 cells and 602 pF in release 1.2.

Margins
-------

The base's fix stage repairs setup to 0.8 ns on the extracted wires. Its hold
repair takes one margin for every scene, so the functional margins by corner,
0.2 ns at slow and 0.11 ns at fast, come from two scenes for the repair
alone, whose hold uncertainty is larger by the difference; scan shift keeps
0.02 ns. The repair inserted 1,944 hold buffers. Of the finished layout's
2,323 hold cells, 1,348 drive a scan input, since the scan path of every flop
is timed in functional mode too. The placed standard cells rose from 31,224
to 33,498.

The ECO's room
--------------

N1 is release 1.2's flow with ``decap_share`` at 0 (no decap cell), and EN1
its ECO revision:

==========================  =====================  =====================
figure                      release 1.2 (38, E9)   without decap (N1, EN1)
==========================  =====================  =====================
ECO cells added             209                    214
ECO removed, moved          12, 0                  12, 0
ECO repair buffers          91                     92
base setup (sign-off)       +0.005 ns              +0.089 ns
ECO setup (sign-off)        +0.115 ns              +0.091 ns
farthest new flop           55.5 um                44.2 um
==========================  =====================  =====================

The decap cost the base 0.08 ns on its SRAM address path and the ECO nothing.
The ECO's worst path in both is the base's ``open_state[1]``, so it lost the
base's margin, and its growth over release 1.1 is its repair's buffers. In
release 1.3 the ECO still clears decap within 10 um of each new cell (78
cells, 2.3 pF in E10), counted apart from removed logic, and repairs its own
paths to 0.9 ns. E10 adds 258 cells, the patch's 114 (9 flops) and 144 from
its repair, and ends at +1.054 ns.

The metal revision's spares
---------------------------

``flow/spare_use.py`` now compares the spares that join logic with the metal
script's list, name by name. On release 1.2's files it failed on a list
without one row (``in use, not listed: spare_00_buf_4_0``) and on a netlist
with one more spare joined (``in use, not listed: spare_10_and2_1_0``), and
passed on the pair as built (15 in use, 15 listed). M4 passes with 15 of 15.

Before and after
----------------

Sign-off figures of runs 40, E10 and M4 (``--only`` the timing, layout and
frozen groups), against release 1.2's whole run.

=====================================  =============  =============
figure                                 release 1.2    runs 40/E10/M4
=====================================  =============  =============
base setup, func slow                  +0.005 ns      +0.800 ns
base hold, slow / fast                 +0.184/+0.102  +0.275/+0.111
flow's setup on the same layout        +0.269 ns      +0.798 ns
ECO setup, func slow                   +0.115 ns      +1.054 ns
ECO cells added (removed)              209 (12)       258 (16)
decap removed by the ECO               -              78, 2.3 pF
global route overflow                  21 tracks      3 tracks
decap                                  20,225, 602pF  9,433, 284 pF
placed standard cells (with spares)    31,224         33,498
SRAM advance, slow                     0.750-0.805    0.758-0.848 ns
send decision reserve                  +1.052 ns      +1.697 ns
=====================================  =============  =============

What went unchecked
-------------------

- Run 39 (8 threads) and run 40 (4 threads, the default) gave the same
  slacks to the picosecond. We compared their reports, not their files.
- Which change of run 40 took the overflow from 23 to 3 tracks was not
  separated. The transition bound changes placement, and overflow has moved
  with placement before.
- The decap now placed is 284 pF, not 602 pF. No dynamic drop analysis was
  run, since no tool on this machine gives one, so neither figure is judged.
- The fast-corner hold margin costs 1,944 buffers. A lower margin was not
  tried.
- The explained endpoint is explained for this layout. Another layout can
  bring other such endpoints, which the check then fails until each is read.
