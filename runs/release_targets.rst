Targets and results of releases 1.0 to 1.2
==========================================

This table gives each target of the statement of work with the figures of
the released revisions, as the README gave them up to release 1.2. The
figures of the head, whose RTL mends three faults of these releases, are
in the README.

Figures name the run that gave them (see the table of runs). Release 1.0:
R6 is the routed design of commit b44e6fa, built by ``make signoff`` from
a fresh clone with an empty build folder (placement P9, clock tree C18,
global route G13, a clean detailed route, the repair stage E4); S12 is the
whole sign-off run of A0 on it with the committed views under
``[[rebuilt]]``, and S13 B0's on the B0 change B3. ``make final-checks``
ran the project's own checks on the same database. Release 1.0's runs S19
and S20, on R8's build of ae7bdda, give the same figures in every row that
they measure.

Release 1.1: R11 is ``make release`` from a fresh clone of 132e584, which
rebuilt the routed trial R9 and its B0 change B5 byte for byte; S25 and
S27 are the whole recorded sign-off runs of its A0 and B0, S26 and S28 the
same with the release bars, and K1 the hold buffers of R11's final
database by class. The picture in the README of release 1.2 is R11's
routed design.

The grade: R12 is the routed attempt, with the RTL patch and flow files of
d17df4b, on global route G18 (``build/1g25``), S29 and S30 its sign-off
runs, and K2 its final-design hold buffers by class
(``runs/grade_1g25.rst``). Its picture is ``doc/img/routed_1g25.png``.
Figures of the grade that differ from 1.1's in kind are the period (0.8
ns) and the macros' power (2.23 mW each). The release run R16 of release
1.2 gave every figure of the 1.1 and grade columns again (S39 to S44, K7
to K9, ``runs/release_1_2.rst``).

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - 1.0 A0
     - 1.0 B0
     - 1.1 A0
     - 1.1 B0
     - grade ``txmac_1g25``
   * - core clock, setup at SS with OCV
     - 0.8888 ns, slack >= 0
     - met: +22.0 ps (S12)
     - +21.9 ps (S13)
     - +20.8 ps (S25)
     - +20.8 ps (S27)
     - 0.8000 ns: +22.1 ps (S29)
   * - hold at SS, TT and FF
     - slack >= 0
     - +12.5, +10.0, +5.9 ps, both modes (S12)
     - +12.6, +10.3, +5.8 ps (S13)
     - +18.2, +13.6, +6.3 ps, both modes (S25)
     - +18.5, +13.8, +6.3 ps (S27)
     - +16.2, +11.7, +6.2 ps, both modes (S29)
   * - ring clock
     - 100 MHz, asynchronous
     - timed; crossings 7 of 7 (S12)
     - crossings pass (S13)
     - crossings 7 of 7 (S25)
     - crossings 7 of 7 (S27)
     - crossings 7 of 7 (S29)
   * - modes
     - ``func``, ``shift`` at 100 MHz
     - both timed at SS, TT, FF; ``sdc``, ``constrained``, ``exceptions`` pass (S12)
     - the same (S13)
     - the same (S25)
     - the same (S27)
     - the same (S29)
   * - port budgets
     - 355, 445, 400 ps; ring 5 ns
     - met; port registers within 16.6 ps of the mean arrival (S12)
     - met; 16.7 ps (S13)
     - met; 24.3 ps (S25)
     - met; 24.3 ps (S27)
     - the same delays, met; 17.4 ps (S29)
   * - clock insertion, skew
     - <= 350 ps, <= 80 ps
     - 323.7/52.3 ps SS, 256.0/39.7 TT, 221.9/37.4 FF, macros counted (R6)
     - tree unchanged (``frozen``, S13)
     - 311.0/71.0 ps SS, 249.0/57.2 TT, 218.3/51.8 FF, macros counted (R11)
     - tree unchanged (``frozen``, S27)
     - 308.5/68.8 ps SS, 238.5/46.6 TT, 208.5/41.4 FF (R12)
   * - clock slew
     - 60 ps (sign-off)
     - 40.4 ps at TT (S12)
     - 40.4 ps (S13)
     - 51.4 ps at TT (S25)
     - 51.4 ps (S27)
     - 39.6 ps (S29)
   * - data slew, capacitance
     - Liberty limits
     - met (S12)
     - met (S13)
     - met, ``electrical`` on the routed design (S25)
     - met (S27)
     - met (S29)
   * - SLVT share
     - <= 32% of cells
     - 6.2% (R6)
     - no cell changed (S13)
     - 6.8% (R11)
     - no cell changed (S27)
     - 6.8% (R12)
   * - outline, utilization
     - 1.6:1, 48% at floorplan
     - 1.600, 48.23%; die 25,766 um2, core 24,041 um2 (R6, S12)
     - unchanged (S13)
     - 1.600, 48.23%; outline and 1,258 pins of the abstract equal to 1.0's (R11, ``scripts/compare_pins.py``)
     - unchanged; abstract equal to 1.0's (R11)
     - 1.1's outline, rows and 1,258 pins (``make grade-pins``); 46.19% at floorplan, at most 50% (R12)
   * - pin sides, clock pin
     - west, east, south; clk at the south-west
     - ``scripts/check_flow_settings.tcl`` on the final database (R6)
     - unchanged (S13)
     - ``scripts/check_flow_settings.tcl`` on the final database; pins equal to 1.0's (R11)
     - unchanged (S27)
     - as 1.1 (R12)
   * - routing layers
     - signals M1 to M7
     - M2 to M7; ``routing``, LVS pass; DRC clean on the 55 of 273 windows run; route clean (S12, E4)
     - the same; ECO route clean (S13, B3)
     - the same; route clean (S25, R11)
     - the same; ECO route clean (S27, R11)
     - the same; route clean (S29, R12)
   * - static IR drop
     - <= 3% per rail
     - VDD 1.45%, VSS 1.27% (S12, estimate)
     - 1.45%, 1.27% (S13, estimate)
     - VDD 1.39%, VSS 1.34% (S25, estimate)
     - 1.39%, 1.34% (S27, estimate)
     - 1.55%, 1.49% with 2.23 mW macros (S29, estimate)
   * - power
     - below 72.4 mW for 1.1
     - 72.4 mW, 27.8 in the macros, 11.5 in the clock network (S12, estimate)
     - 72.3 mW (S13, estimate)
     - 70.64 mW, 27.8 in the macros, 10.7 in the clock network (S25, estimate)
     - 70.54 mW (S27, estimate)
     - 74.68 mW, 30.7 in the macros, 11.2 in the clock network (S29, estimate)
   * - spare cells
     - >= 2%, within 30 um
     - 2.23% of 73,677, 19.13 um (R6)
     - 1 + 24 used, at most 30 each (B3)
     - 2.40% of 68,535, 19.13 um (R11)
     - 1 + 24 used, at most 30 each (R11)
     - 2.58% of 63,845, 19.13 um (R12)
   * - latency
     - <= 11 cycles
     - 7 (S12)
     - 7 (S13)
     - 7 (S25)
     - 7 (S27)
     - 7 (S29)
   * - throughput
     - >= 400 Gb/s
     - 403.91 Gb/s (S12)
     - 403.89 Gb/s (S13)
     - 403.91 Gb/s (S25)
     - 403.89 Gb/s (S27)
     - 404.31 Gb/s, bench at 0.8 ns (S29)
   * - size
     - about 68,000 placed cells; 1.1 at most 66,000
     - 69,885 (S12); 61,975 at placement (P9)
     - 69,885, none added, moved or resized (S13)
     - 64,743 (S25)
     - 64,743, none added, moved or resized (S27)
     - 60,053 (S29)
   * - hold buffers
     - 1.1 at most 5,500
     - 9,699 (R6)
     - as A0
     - 4,411 (K1, ``scripts/count_hold_buffers.tcl`` on the final database)
     - as A0
     - 4,340 (K2)
   * - coverage
     - 90% of lines and branches
     - 98.9%, 98.4% (S12)
     - 98.9%, 98.4% (S13)
     - 98.9%, 98.4% (S25)
     - 98.9%, 98.4% (S27)
     - 98.9%, 98.4% (S29)
   * - mutants
     - 26 of 30, 14 of 20
     - 28 of 30, 20 of 20 (S12, M1)
     - 27 of 30, 20 of 20; 28 of 30 with the case added after the release (S13, S18)
     - 28 of 30, 20 of 20 (S25)
     - 28 of 30, 20 of 20 (S27)
     - 28 of 30, 20 of 20 on B0's bench (S29)
   * - gate-level bench
     - every run on both netlists
     - 20 of 20 (S12)
     - 20 of 20 (S13)
     - 20 of 20 (S25)
     - 20 of 20 (S27)
     - 20 of 20 (S29)
   * - equivalence
     - final = synthesized = RTL
     - ``equiv``, ``rtl`` pass; 32 of 10,768 registers rest on random runs (S12)
     - pass against B0's RTL (S13)
     - ``equiv``, ``rtl`` pass (S25)
     - pass against B0's RTL (S27)
     - ``equiv``, ``rtl`` pass (S29); equal to B0's RTL under the proved invariant (Q1, Q2) and in lockstep (W1)
   * - scan chains
     - flushed end to end
     - 32 chains, 10,801 flops (R6)
     - 32 chains, 7 rewired flops in chain 9 (F2)
     - 32 chains, 10,801 flops, with the clones (R11)
     - 32 chains on B0's final netlist (R11)
     - 32 chains on the grade's final netlist (R12)
   * - reset
     - no unknown control output after reset
     - none, four-state (R6)
     - none on B0's RTL (X2)
     - none, four-state (R11)
     - none on B0's RTL (R11)
     - none on the grade's RTL (R12)
