Runs
====

Every figure below comes from the run named in its row. Timing is at the
slow corner (SS, 0.63 V, 100 C) in mode ``func``, with scan flops, clock
gates, 5% derates and 27 ps of setup uncertainty in; clocks are ideal
before the clock tree. Cell counts include the 13 macros. Overflow and DRC
are blank where a run stopped before routing.

=====  =========================  ============  ========  ========  ========  ========  =====  ===================================
run    source and settings        stage         WNS (ps)  TNS (ps)  hold WNS  overflow  DRC    cells, utilization
=====  =========================  ============  ========  ========  ========  ========  =====  ===================================
S1     a8de0af, CAL_SLOTS 40      synthesis                                                    55,984 cells
S2     8716961, CAL_SLOTS 80      synthesis     +125.9    0                                    60,291 cells
P1     8716961, CAL_SLOTS 80,     placement     +1.1      0                                    66,172 instances
       scan flops not resized
P2     d8f6736, CAL_SLOTS 80      placement     +66.2     0         -7.7                       66,172 instances, 48.8%
C1     P1 placement, stock tree   clock tree    +0.4      0         -66.7                      75,254 instances (stopped, RSZ-0060)
P3     d8f6736, CAL_SLOTS 40      placement     +187.1    0         -13.5                      61,959 instances, 48.7%
C2     P2 placement, trunk        clock tree    -10.8     -20.1     -44.1                      stopped, RSZ-0060; insertion 437 ps
I1     RTL a8de0af, 80 slots      IR trial                                                     VDD 0.95%, VSS 1.63% (estimate)
V1     4e0355a, CAL_SLOTS 40      coverage                                                     98.9% lines, 98.4% branches
F1     P2 placement               scan flush                                                   32 chains, 11,365 flops, no mismatch
P4     83bc7f1, CAL_SLOTS 40      placement     +187.1    0         -13.5                      61,959 instances; CI in 33 min 57 s
X1     RTL 8f309cb                four-state                                                   no unknown control output
P5     fa0d8af, CAL_SLOTS 40      placement     +72.0     0         -9.2                       61,959 instances; flow report, scan_en free
C3     P5, SLVT tree, chains      clock tree    -2.3                -7.0                       10,669 hold buffers; insertion 385 ps
       by leaf
C4     P5, tree passes, macros    clock tree    -17.7               -4.2                       8,070 hold buffers
       35 ps early
C5     P5, ea19f8d                clock tree    +26.3     0         -6.2                       7,019 hold buffers; insertion 351 ps
C6     P5, 674c2d5                clock tree    +29.9     0         -4.7                       6,811 hold buffers; insertion 341 ps
V2     aa4b432                    coverage                                                     98.9% lines, 98.4% branches
G1     C5 after global route      global route  -0.7      -0.7      +0.7      0                73,350 instances, 52.6%
L1     G1 database                logic checks                                                 equiv, structure, gatesim, crossings pass; rtl fails
L2     L1 with one merged pair    logic check                                                  rtl: 2,780 differ, 1,546 unmatched (from 3,317, 2,082)
       removed (scratch copy)
R1     G1 database                detail route                                                 stopped after the first pass (22,806 markers) for R2
G2     C6 after global route      global route  -2.6      -4.2      -1.1      0                72,922 instances, 52.4%
R2     G2, 674c2d5                detail route                                          0      2 h 15 min; 529,356 um of wire
S3     R2 final database          sign-off      -10.5     -23.4     -54.9               0      21 checks pass; SIGNOFF FAIL
S4     S3 after port renames      sign-off      -10.5     -23.4     -41.3               0      power 148.8 mW; drop 3.08% / 4.13%
S5     S4, macros at 2 mW         power, drop                                                  70.1 mW; drop 1.45% / 1.37% (estimate)
S6     R2 after renames, f9e9c1e  sign-off      -10.5     -23.4     -41.3               0      24 checks pass; SIGNOFF OPEN
H1     R2, make views             views                                                        GDS, LEF, 2 netlists, SPEF and Liberty at SS and FF, 3 SDCs
B1     R2, make b0                B0 ECO                                                       stopped in detailed route, DRT-1231
L3     d5b0ee3 synthesis          logic check                                                  rtl: 3,311 differ; 89 and 24 registers unpaired
L4     ``-nofsm``, every flop     logic check                                                  rtl passes; 56,299 cells
       kept (scratch copy)
L5     every flop kept            logic check                                                  rtl: 48 differ (recoded state machines)
L6     ``-nofsm`` alone           logic check                                                  rtl: 570 differ (merged forwarding selects)
L7     ``-nofsm``, three selects  logic check                                                  rtl passes; 55,951 cells
       kept (b24c4d4)
P6     d5b0ee3, CAL_SLOTS 40      placement     +72.0     0                                    61,959 instances, as P5
C7     P6, d5b0ee3                clock tree    +29.9     0         -4.7                       6,850 hold buffers
G3     C7 after global route      global route  +8.9      0         +4.3      0                72,876 instances
P7     b24c4d4, CAL_SLOTS 40      placement     +56.3     0                                    61,588 instances
C8     P7, b24c4d4                clock tree    +17.5     0         -4.6                       7,070 hold buffers
G4     C8 after global route      global route                                                 stopped, DPL-0033 (an upsized FIRM spare flop)
G5     C8, eeaab68                global route  +10.2     0         +7.8      0                71,666 instances
R3     G3, d5b0ee3                detail route                                          0      2 h 2 min, 26.1 GB; 529,049 um of wire
E1     R3, 6388b7a                repair stage  -9.2                -15.4                      1,044 hold buffers, 84 resized; stopped in routing
S7     R3 without repair          sign-off,     -9.2      -48.4     +0.1                       shift hold -4.8 ps; clock slew 61.9 ps;
                                  timing only                                                  32 slew misses; 5 checks pass
R4     G5, eeaab68                detail route                                          0      2 h 2 min, 26.0 GB; 530,168 um of wire
E2     R4, 890cdd7                repair stage  +0.1                +3.7                0      67 cells added, 49 resized; 38 min
S8     E2 final database          sign-off      +0.13     0         +3.2                0      27 checks pass; clock slew 62.1 ps at 2 pins;
                                                                                               SIGNOFF OPEN
B2     R4 after E2, b3c7d52       B0 ECO                                                0      25 spare cells rewired, 0 added or moved;
                                                                                               base layers identical
S9     B2                         B0 sign-off,  +0.23               +2.6                       equiv, frozen, slack, electrical, lvs pass;
                                  8 checks                                                     goals lacks the bench figures
C9     P7, leaves of 20 sinks     clock tree    +13.3     0         -4.1                       6,046 hold buffers; clock pin slew 38.1 ps
       in 25 um                                                                                at TT
C10    P7, leaves of 16 sinks     clock tree    +17.3     0         -4.1                       6,981 hold buffers; leaf means up to 377 ps
       in 20 um
C11    P7, C9 with the clock      clock tree    +9.1      0         +4.1                       3,860 hold buffers, 2,024 balance buffers,
       gates at the leaves                                                                     1,063 clock gates
G6     C9, 37e4ce0                global route                                                 stopped, RSZ-3006 (a do-not-touch spare flop)
G7     C9, ddd1da8                global route  +14.4     0         +8.0      0                1,510 hold buffers; 644,276 um routed
C13    P7, C11 with clones        clock tree    +8.1      0         +4.7                       3,349 hold buffers, 1,188 balance buffers
       clustered, branch balance
C14    P7, C13 to the 97% leaf    clock tree    +7.9      0         +5.0                       3,207 hold buffers, 1,037 balance buffers
C15    P7, C14 padded at leaf     clock tree    +14.9     0         +5.0                       3,097 hold buffers, 789 balance buffers,
       drivers, enable buffers                                                                 159 enable buffers
C16    P7, C15 with 12 ps steps,  clock tree    +11.6     0         +4.8                       3,164 hold buffers, 489 balance buffers;
       ICGx5 on large clones                                                                   clock pin slew 38.1 ps at TT
G9     C14                        global route  +16.0     0         +8.5      0                3,561 hold buffers; 67,659 instances
G10    C16                        global route  +17.1     0         +8.3      0                3,575 hold buffers; 67,270 instances
L8     G10 database               logic checks                                                 equiv, structure, crossings pass
G11    C9, f5aaffa (hold margin   global route                                                 stopped in hold repair at 6,474 hold
       25 ps)                                                                                  buffers; the margin was dropped
M1     f839192 testbench          mutants,                                                     28 of 30, 20 of 20; 98.9% lines, 98.4%
                                  coverage                                                     branches
P8     f839192, clean clone       placement                                                    61,975 instances; 56,324 cells synthesized
C12    P8                         clock tree    +41.5     0         -2.5                       6,734 hold buffers
G8     C12                        global route  +15.3     0         +6.8      0                2,166 hold buffers; 72,866 instances
R5     G8                         detail route                                          0      1 h 43 min at 12 threads, 28.4 GB;
                                                                                               538,646 um of wire
E3     R5                         repair stage  +6.8                +3.8                586    745 cells added (740 hold); hold -13.4 ps
                                                                                               before it
S10    E3 final database          sign-off      +6.8      0         +3.8                0      26 checks pass; clock slew 85.4 ps at 5 pins;
                                                                                               SIGNOFF FAIL
CI1    6401637 and the parallel   CI                                                           passed in 34 min 20 s
       parts
CI2    f839192                    CI                                                           passed in 14 min 19 s on a clean clone
CI3    527487a                    CI                                                           passed in 20 min 20 s beside B0's route
CI4    35e1bfe                    CI                                                           passed in 15 min 12 s beside B0's route
CI5    9b66553                    CI                                                           passed in 13 min 55 s on a clean clone
B3     R6, make b0                B0 ECO                                                0      25 spare cells rewired; base layers
                                                                                               identical to A0's
S13    B3 final database          sign-off      +21.9     0         +5.8                0      29 checks pass; SIGNOFF PASS (B0)
S14    B3 views, a32acc9          rebuilt                                                      rebuilt and lock pass (B0)
F2     B3 final netlist           scan flush                                                   32 chains, 10,801 flops, no mismatch
P9     b44e6fa, clean clone (R6)  placement                                                    61,975 instances, as P8
C18    P9                         clock tree    +41.5     0         -2.5                       6,734 hold buffers
G13    C18                        global route  +26.6     0         +6.8      0                2,166 hold buffers; 72,871 instances
R6     G13                        detail route                                          0      1 h 39 min at 12 threads, 27.5 GB;
                                                                                               538,635 um of wire
E4     R6                         repair stage  +22.0               +4.8                0      806 cells added (799 hold), 2 leaves
                                                                                               split; clean after 2 rounds
S11    E4 final database          sign-off      +22.0     0         +5.9                0      27 checks pass; clocks fails only on
                                                                                               its stale pending row; SIGNOFF FAIL
S12    E4 final database at       sign-off      +22.0     0         +5.9                0      29 checks pass, rebuilt and lock among
       d3d1549                                                                                 them; SIGNOFF PASS
T1     G13 and R6 before E4       hold paths                                                   routing moves hold by -1.9 ps (SS) and
                                                                                               -0.7 ps (FF) median, 4.2 ps sd at FF
T2     T1's four tables           hold paths                                                   hold_scatter.py gives each figure of T1
C17    P9, leaf gates (5ee41f8)   clock tree    +36.2     0         +4.1                       4,299 hold buffers; 68,274 instances
G12    C17                        global route  +26.0     0         +9.9      0                4,652 hold buffers; 68,722 instances
L9     G12 database               logic checks                                                 equiv, structure, crossings pass;
                                                                                               electrical cannot run before routing
C19    P9, leaf gates off         clock tree    +41.5     0         -2.5                       database equal to C18's (sha1)
S15    R6 build, e4e99ff,         sign-off      +22.0     0         +5.9                0      30 checks pass; SIGNOFF PASS with the
       --release                                                                               release bars (A0)
S16    B3 build, e4e99ff,         sign-off      +21.9     0         +5.8                0      31 checks pass; SIGNOFF PASS with the
       --release                                                                               release bars (B0)
X2     B3's patched RTL           four-state                                                   no unknown control output (B0)
B4     A0's RTL, B0's bench       bench                                                        7 of 10 runs fail, threshold and
                                                                                               underrun register both shown
R7     6784ffd, clean clone,      detail route                                          0      R6 to the bit: same place and tree
       make release                                                                            databases, 538,635 um; stopped in the
                                                                                               repair stage, no verdict
R8     ae7bdda, clean clone,      release                                               0      final netlist and DEF R6's, B0's B3's
       make release                                                                            (byte for byte); own checks pass; both
                                                                                               sign-off runs refused --record with
                                                                                               --release (SIGNOFF ERROR)
CI6    abfb751                    CI                                                           passed in 17 min 47 s beside R7
CI7    8ec62c8                    CI                                                           passed in 18 min 34 s beside R8
M3     RTL of A0 and B0 with      mutants                                                      B0's new skip_close fails, old bench
       lane 106's /T/ inverted                                                                 passes all ten, A0 fails two runs
S17    B0 bench with the          bench                                                        14 of 14 items pass, 403.89 Gb/s (B0)
       three closes at 102
S18    the same bench             mutants                                                      28 of 30 and 20 of 20 caught; the two
                                                                                               survivors are A0's (B0)
CI8    8547d9d                    CI                                                           passed in 20 min 12 s beside R8
CI9    7f5bcd5                    CI                                                           passed in 16 min 42 s beside S21, S22
S19    R8 build, ae7bdda,         sign-off      +22.0     0         +5.9                0      30 checks pass; SIGNOFF PASS with the
       --release                                                                               release bars (A0, release 1.0)
S20    R8 build, ae7bdda,         sign-off      +21.9     0         +5.8                0      31 checks pass; SIGNOFF PASS with the
       --release                                                                               release bars (B0, release 1.0)
S21    R8 build, ae7bdda,         sign-off      +22.0     0         +5.9                0      29 checks pass; SIGNOFF PASS (A0);
       --record (A0)                                                                           runs/signoff.csv unchanged
S22    R8 build, ae7bdda,         sign-off      +21.9     0         +5.8                0      30 checks pass; SIGNOFF PASS (B0);
       --record (B0)                                                                           runs/signoff.csv unchanged
C20    P9, leaf gates, pages      clock tree    +34.2     0         +5.1                       3,559 hold buffers; power estimate
       kept                                                                                    42.68 mW without macros
C21    C20, statistics gates      clock tree    +43.3     0         +5.9                       3,770 hold buffers; 41.94 mW
       kept too                                                                                (estimate)
C22    C21 with port lead         clock tree                                                   stopped by a script fault at the
                                                                                               start of the stage
C23    P9, leaf gates off         clock tree                                                   database equal to C18's (sha1)
G14    C20                        global route  +28.2     0         +9.5      0                3,811 hold buffers, input ports 2,202;
                                                                                               68,093 instances
C24    P9, C21's set, port        clock tree    +43.3     0         +6.3                       2,945 hold buffers; skew 81.5 ps at
       lead, scan enable bound                                                                 SS (over 80)
F3     C24's tree netlist         scan flush                                                   32 chains pass with 777 clones; one
                                                                                               clone's test enable tied low fails
C25    C24, macro lead at SS      clock tree    +43.3     0         +5.9                       3,278 hold buffers; skew 62.1 ps (SS);
       held to 30 ps                                                                           41.79 mW (estimate)
C26    P9, leaf gates off, at     clock tree                                                   database equal to C18's (sha1)
       C25's head
G16    C25                        global route  +25.2     0         +8.8      0                3,814 hold buffers, input ports 1,639;
                                                                                               67,933 instances; 43.08 mW (estimate)
CI10   710e25c, make ci at 3 and  CI                                                           passed in 18 min 22 s beside R9's
       2 threads                                                                               detailed route
C27    C25 at 8 threads           clock tree                                                   database equal to C25's (sha1
                                                                                               dda0b0f0), made at 4 threads
R9     G16, detailed route        detail route  +5.3                -12.6               0      1 h 19 min; 541,332 um, 722,682 vias;
       (trial folder)                                                                          setup and hold before the repair stage
E5     R9                         repair stage  +20.8               +6.3                0      602 cells added (597 hold), one clone
                                                                                               leaf split; clean after one round
F4     R9's final netlist         scan flush                                                   32 chains, 10,801 flops, with clones
S23    R9 final database,         sign-off      +20.8     0         +6.3                0      22 checks pass (SIGNOFF PARTIAL);
       --only gatesim, logic,                                                                  64,743 placed cells, 4,411 hold
       layout, decks, timing                                                                   buffers, 70.64 mW (estimate)
CI11   ad6a90f, .ci/run           CI                                                           passed in 15 min 10 s, empty HOME,
                                                                                               machine otherwise idle
B5     R9, make b0                B0 change                                             0      1 + 24 spare cells (7 flops, chain 9);
                                                                                               identical below M1; 48 min 44 s
S24    B5, --only gatesim,        sign-off      +20.8     0         +6.3                0      23 checks pass (SIGNOFF PARTIAL);
       logic, layout, decks,                                                                   frozen: 0 added, moved, resized;
       timing                                                                                  70.54 mW (estimate)
C28    84af0cf, P9,               clock tree                                                   database equal to C18's (sha1
       TXMAC_LEAF_GATES=0                                                                      c85b625f)
R10    84af0cf, clean clone,      release                                                      A0 built to its final stage, equal
       make release                                                                            to R9; stopped when the machine
                                                                                               was shut down in the sign-off tail
CI12   84af0cf, .ci/run           CI                                                           passed in 15 min 23 s, empty HOME,
                                                                                               beside R10's placement and tree
CI13   132e584, .ci/run           CI                                                           passed in 7 min 47 s, empty HOME,
                                                                                               beside R11's first stages
R11    132e584, clean clone,      release       +20.8     0         +6.3      0         0      2 h 24 min 10 s, no step by hand;
       make release                                                                            final netlist and DEF are R9's;
                                                                                               64,743 placed cells, 70.64 mW
                                                                                               (estimate)
S25    R11, A0 recorded           sign-off      +20.8     0         +6.3                0      SIGNOFF PASS, 29 checks; its rows
                                                                                               in runs/signoff.csv
S26    R11, A0 --release          sign-off      +20.8     0         +6.3                0      SIGNOFF PASS, 30 checks; record
                                                                                               17 of 17
S27    R11, B0 recorded           sign-off      +20.8     0         +6.3                0      SIGNOFF PASS, 30 checks; frozen:
                                                                                               0 added, moved, resized
S28    R11, B0 --release          sign-off      +20.8     0         +6.3                0      SIGNOFF PASS, 31 checks; record
                                                                                               17 of 17
K1     R11 final database         hold buffers                                                 4,411: macro 411, scan 933,
       and SPEF                                                                                between trees 1,090, inputs 1,976
CI14   34a1550, .ci/run           CI                                                           passed in 6 min 55 s, empty HOME,
                                                                                               machine otherwise idle
CI15   fd4c2df, .ci/run           CI                                                           passed in 7 min 47 s, empty HOME
P10    B0's RTL at 0.8 ns,        placement     -22.7                                          56,664 instances; 48.0% at
       1.1's outline                                                                           floorplan (baseline)
C29    P10                        clock tree    +13.9     0         +5.2                       3,386 hold buffers; SS insertion,
                                                                                               skew 326.8, 63.8 ps
G17    C29                        global route  +16.7     0                   0                3,751 hold buffers; 46 of 78
                                                                                               endpoints below 30 ps start at
                                                                                               r2_count_q
P11    grade RTL (d17df4b)        placement     +34.9                                          52,083 instances; 46.0% at
                                                                                               floorplan; 51,305 cells synthesized
C30    P11                        clock tree    +13.7     0         +5.2                       3,490 hold buffers; SS insertion,
                                                                                               skew 318.6, 56.5 ps
G18    C30                        global route  +22.6     0                   0                4,000 hold buffers, 58,206
                                                                                               instances; routed as R12
R12    G18                        route         +22.1     0         +6.2                0      35 min route at +22.2 ps; 340 hold
                                                                                               buffers added; clean
S29    R12 at dfa9d6a             sign-off      +22.1     0         +6.2                0      29 checks pass, record fails (no
                                                                                               row yet); 74.68 mW (estimate)
S30    R12, recorded              sign-off      +22.1     0         +6.2                0      SIGNOFF PASS, 29 checks; the grade's
                                                                                               rows in runs/signoff.csv
K2     R12 final database         hold buffers                                                 4,340: macro 848, scan 880,
       and SPEF                                                                                between trees 868, other 1,744
Q1     5b84f4f                    proof                                                        grade-invariant: PASS, 7 s
Q2     5b84f4f                    proof                                                        grade-equiv: PASS, 2 min 0 s
Q3     dfa9d6a                    proof                                                        grade-slot-sweep: PASS, 72 s
W1     0a0ce31                    lockstep                                                     20 of 20 runs, no mismatch,
                                                                                               invariant asserted
CI16   9804730, .ci/run           CI                                                           passed in 13 min 50 s, empty HOME,
                                                                                               beside R13's detailed route
R13    A0 at the head (5b84f4f    release 1.1                                           0      3_place, 4_cts, 6_final.v and
       to 9804730)                rebuild                                                      6_final.def equal to R11's (sha1)
K3     R13 final database         hold buffers                                                 4,411, classes as K1
       and SPEF
CI17   0732bea, .ci/run           CI                                                           passed in 11 min 51 s, empty HOME
R14    0732bea, clean clone,      release                                     0         0      A0 and grade rebuilt to R11 and R12
       make release                                                                            (sha1); grade S35, S36 pass; A0, B0
                                                                                               fail rebuilt only (no views rule)
S31    R14, A0 recorded           sign-off      +20.8     0         +6.3                0      SIGNOFF FAIL: 28 pass, rebuilt fails
                                                                                               (no timing views); rows unchanged
S32    R14, A0 --release          sign-off      +20.8     0         +6.3                0      SIGNOFF FAIL: 29 pass, rebuilt fails
S33    R14, B0 recorded           sign-off      +20.8     0         +6.3                0      SIGNOFF FAIL: 29 pass, rebuilt fails
                                                                                               (no timing views); rows unchanged
S34    R14, B0 --release          sign-off      +20.8     0         +6.3                0      SIGNOFF FAIL: 30 pass, rebuilt fails;
                                                                                               record 17 of 17
S35    R14, grade recorded        sign-off      +22.1     0         +6.2                0      SIGNOFF PASS, 29 checks; rows equal
                                                                                               to S30's; 74.68 mW (estimate)
S36    R14, grade --release       sign-off      +22.1     0         +6.2                0      SIGNOFF PASS, 30 checks; record
                                                                                               17 of 17
K4     R14 final database         hold buffers                                                 4,411, classes as K1 (A0)
       and SPEF
K5     R14, B0's final database   hold buffers                                                 4,411, classes as K1 (B0)
K6     R14, the grade's final     hold buffers                                                 4,340, classes as K2
       database and SPEF
S37    R14, A0 --release, views   sign-off      +20.8     0         +6.3                0      SIGNOFF PASS, 30 checks; rebuilt
       by 59c7e0a, by hand
S38    R14, B0 --release, views   sign-off      +20.8     0         +6.3                0      SIGNOFF PASS, 31 checks; rebuilt
       by 59c7e0a, by hand
CI18   06ba19b, .ci/run           CI                                                           passed in 15 min 5 s, empty HOME;
                                                                                               views-rule-check in it
T3     R14's A0 and grade final   macro hold                                                   macro-input buffers on wdata_in:
       databases and SPEF         buffers                                                      389 (A0), 820 (grade); banks 3, 4, 6
                                                                                               clocked 10 to 17 ps later at FF
R15    dae2bff, clean clone,      release                                                      stopped at about 07:30 by the
       make release                                                                            machine's shutdown; no verdict
R16    5481382, clean clone,      release                                     0         0      A0, B0 and grade rebuilt to R11, R14
       make release                                                                            and R12 (sha1); all six runs pass;
                                                                                               3 h 24 min 37 s
S39    R16, A0 recorded           sign-off      +20.8     0         +6.3                0      SIGNOFF PASS, 28 checks; rows
                                                                                               unchanged
S40    R16, A0 --release          sign-off      +20.8     0         +6.3                0      SIGNOFF PASS, 29 checks; record
                                                                                               17 of 17; leakage 1.83 mW
S41    R16, B0 recorded           sign-off      +20.8     0         +6.3                0      SIGNOFF PASS, 29 checks; rows
                                                                                               unchanged
S42    R16, B0 --release          sign-off      +20.8     0         +6.3                0      SIGNOFF PASS, 30 checks; record 17
S43    R16, grade recorded        sign-off      +22.1     0         +6.2                0      SIGNOFF PASS, 28 checks; rows
                                                                                               unchanged; 74.68 mW (estimate)
S44    R16, grade --release       sign-off      +22.1     0         +6.2                0      SIGNOFF PASS, 29 checks; record 17
K7     R16 final database         hold buffers                                                 4,411, classes as K1 (A0)
       and SPEF
K8     R16, B0's final database   hold buffers                                                 4,411, classes as K1 (B0)
K9     R16, the grade's final     hold buffers                                                 4,340, classes as K2
       database and SPEF
S45    R16's clone, A0,           lock                                                         PASS lock, 3 of 3 items
       --only lock
S46    R16's clone, B0,           lock                                                         PASS lock, 2 of 2 items
       --only lock
S47    R16's clone, grade,        lock                                                         PASS lock, 3 of 3 items
       --only lock
CI19   7ba04f5, .ci/run           CI                                                           passed in 9 min 42 s, empty HOME
CI20   d52155b, .ci/run           CI                                                           passed in 9 min 0 s, empty HOME
U1     3ab8994, unit benches      unit                                                         stats 10,053 checks: 406 held updates
                                                                                               merged, 9 exchanged, 3 drained;
                                                                                               slowest read 47 cycles
N1     bench of 02cc47a on the    bench                                                        ring, open_after_abort and
       RTL of d52155b                                                                          counter_read_busy fail (36, 6 and 36
                                                                                               mismatches); ten others pass
S48    3ab8994, A0,               sign-off                                                     design, bench pass; 16 of 16 items,
       --only design,bench                                                                     403.91 Gb/s
S49    3ab8994, B0,               sign-off                                                     design, bench pass; 16 of 16 items,
       --only design,bench                                                                     403.89 Gb/s
CI21   4c2e9cc, .ci/run           CI                                                           passed in 30 min 29 s, empty HOME, at
                                                                                               4 and 3 threads, niced, beside R17
R17    4c2e9cc (grade from        signoff                                                      in progress; see runs/mends.rst
       02e37df), make signoff
L9     R17 synthesis              rtl                                                          PASS, 7 of 7 items
P12    R17, A0                    placement     +49.7     0
C31    P12                        clock tree    +16.8     0         +5.7                       3,241 hold buffers
G19    C31                        global route  -2.7      0                   0                496 hold buffers; worst path from
                                                                                               r2_count_q
P13    R17, grade                 placement     +31.5     0
C32    P13                        clock tree    +14.4     0         +4.8                       3,406 hold buffers
G20    C32                        global route  +11.2     0                   0                287 hold buffers
Y1     R17 A0 routed, before      Vt swap       +15.4               +2.9                       121 cells to SLVT in one round; from
       the repair stage                                                                        -24.8 ps; not written
E6     R17 A0, repair stage       repair stage  +10.5     0         +3.1 FF             426    247 hold buffers; route left 426
                                                                                               violations after 64 iterations
D1     E6's database              DRC re-route                                                 104 nets routed again, no violation
Y2     D1, extracted              Vt swap       +16.7               +3.0 FF                    16 cells to SLVT; from +3.2 ps;
                                                                                               R17's A0 repair result
K10    R17's A0 final database    hold buffers                                                 3,981: macro 382, scan 894, between
                                                                                               trees 966, same tree 8, other 1,731
S50    R17's A0, recorded         sign-off      +16.7     0         +3.0                0      SIGNOFF PASS, 29 checks; 71.32 mW
                                                                                               (estimate); 403.91 Gb/s
CI23   9768756, .ci/run           CI                                                           passed in 29 min 38 s, empty HOME,
                                                                                               niced, beside R17's repair steps
CI22   02e37df, .ci/run           CI                                                           stopped at 17 min 49 s by hand, with
                                                                                               the runs of R17's tail; no verdict
CI24   a720051, .ci/run           CI                                                           passed in 64 min, empty HOME, niced,
                                                                                               beside the grade's route and P14
P14    a720051, A0, make place    placement                                                    database equal to P12's (sha1
       from R17's floorplan                                                                    23bc864e): the scan stitch fix
                                                                                               leaves A0's placement as it was
S51    5c7f5e9, A0,               sign-off                                                     design, bench pass; 16 of 16 items,
       --only design,bench                                                                     403.91 Gb/s, 5.45 s of simulation
S52    54dbf05, B0,               sign-off                                                     design, bench pass; 16 of 16 items,
       --only design,bench                                                                     403.89 Gb/s
M4     5c7f5e9, A0,               mutants                                                      28 of 30, 19 of 20 control; the read
       --only mutants                                                                          priority mutant caught by
                                                                                               counter_read_busy; 10 min
CI25   d755865, .ci/run           CI                                                           passed in 47 min 54 s, empty HOME,
                                                                                               niced, beside the grade's repair
=====  =========================  ============  ========  ========  ========  ========  =====  ===================================

Records of the runs that decided something:

* `Calendar depth <size.rst>`_ (S1, S2)
* `Placement and the scan flop sizes <placement.rst>`_ (P1, P2)
* `First clock tree with the stock builder <clock_tree_stock.rst>`_ (C1)
* `Trial netlist at 40 slots <trial_40.rst>`_ (P3)
* `Clock trunk and balanced branches <clock_tree_trunk.rst>`_ (C2)
* `Clock tree at 40 slots <clock_tree_40.rst>`_ (C3 to C6)
* `First routed design <route.rst>`_ (G2, R2, S3 to S6)
* `B0 change on the routed A0 <b0.rst>`_ (B1, B2, S9, B3, S13, S14)
* `Netlist pairing with the RTL <rtl_pairing.rst>`_ (L3 to L7)
* `Three mends of the RTL <mends.rst>`_ (U1, N1, S48, S49, R17, L9, P12 to G20, Y1, E6, D1, Y2, K10, S50)
* `Closure of the routed design <closure.rst>`_ (G3 to S7)
* `Closure from a clean rebuild <closure_rebuild.rst>`_ (C9 to G7, the rebuilds R5 and R6, T1, C17 to C19)
* `Release 1.0 <release.rst>`_ (S15, S16, X2, B4, the release runs R7 and R8, S19 to S22)
* `Release 1.1: leaf clock gates <release_1_1.rst>`_ (C20 to C28, G14, G16, F3, the routed trial R9 with E5, F4, S23, B5 and S24, the release runs R10 and R11 with S25 to S28 and K1)
* `Release 1.2: the speed grade txmac_1g25 <grade_1g25.rst>`_ (P10 to G18, the attempt R12 with S29, S30 and K2, the proofs Q1 to Q3, the lockstep runs W1, 1.1 at the head R13 with K3, the macro hold trace T3)
* `Release 1.2: the release run <release_1_2.rst>`_ (R14 with S31 to S38 and K4 to K6, the stopped run R15, the release run R16 with S39 to S47 and K7 to K9)

I1 is ``scripts/check_ir.tcl`` on a placement of the flow's hooks in
``build/flow_fp/real``, with every cell at an activity of 0.5, 2 mW per
macro, and each rail fed from 16 um pads on a 50 um bump pitch. It rests
on the macro's typical-only model and on an assumed activity, so it is an
estimate; the workload's activity and the routed grid replace it in the
whole sign-off run. V1 is ``signoff run signoff/txmac.toml --only
coverage`` on the bench's ten runs. F1 is ``tests/scan/scan_shift.sh`` on
P2's placed netlist (both clocks, then each alone; 200 bits a chain), and
X1 is ``tests/xprop/xprop.sh``, Icarus from all-unknown registers through
both resets, each reset alone and ring traffic. Both were also run on a
broken input and failed (a cut and a swapped scan connection; a dropped
reset of ``pb_req_valid``). P4 is the CI command again on a clean clone
of commit 83bc7f1, with the four-state check and the scan flush added: the
placement is P3's to the instance, the flush passed on all 32 chains and
10,804 scan flops of the 40-slot netlist, and the whole command took 33
minutes 57 seconds.

L1 is ``signoff run`` with ``--only equiv,rtl,structure,crossings`` and
then ``--only gatesim,crossings`` on G1's database, from a copy of
``signoff/txmac.toml`` whose ``files.odb`` named ``5_1_grt.odb``. The
netlist is proved equal to the synthesized one, the bench passes on both
netlists from every start (20 of 20), and the crossings pass once they were
listed under the names that the netlist gives them (7 of 7). ``rtl`` fails::

    fail registers: 3317 of 10672 registers' next states differ from the RTL
    note: 89 registers of the RTL have no partner: u_merge.u_crc.r1_zero_bytes_q[0], ...
    note: 24 registers of the final netlist have no partner: u_merge.delay_fetch_q[0], ...

The unpaired registers are ones that synthesis merges with an equal
register. For example, ``u_calendar`` loads ``slot_fetch`` and
``pb_req_valid`` from the same ``fetch``, the netlist keeps only
``pb_req_valid``, and the check's reading of the RTL names the register
after its output net ``slot_fetch``. The check then treats such registers
as unknowns, and the registers that they feed (the merge unit's input
register, its shift of fetch flags, the statistics lookups) fail to match.
A trial on a scratch copy (run L2: ``slot_fetch`` driven from
``pb_req_valid`` in place of its own register, then synthesis, floorplan and
``--only rtl`` on the floorplan database) paired the merge unit's input
register and its fetch flags. Unmatched registers fell from 2,082 to 1,546
and differing ones from 3,317 to 2,780. The rest come from the other merged
pairs (``skip_set_channel``, the statistics unit's channel and match
registers, bits of the merge unit's field registers). Giving each such pair
one register in the RTL is the fix. It is an RTL change, so it waits for
the next full pass and is not in A0.

Runs L3 to L7 (record "Netlist pairing with the RTL") showed that no RTL
change is needed. Synthesis also recoded two registers as state machines,
and with those kept in their RTL encoding and the three R0 forwarding
selects kept apart, the check pairs and proves every register of the
synthesized netlist (L7). That synthesis setting is in the flow from
b24c4d4 on, and P7 is its first placement. P6 to G3 repeat P5 to G2 with
the scan ports' hold budgets and the repair margins of d5b0ee3. The
placement is P5's to the instance, and the clock tree took 39 more hold
buffers than C6 for the scan inputs.
