Run table
=========

Each row is one run of a level's flow or of the sign-off command. WNS and TNS
are setup at the slow corner (SS, 0.63 V, 100 C) with the constraints' derates
and 28 ps uncertainty, on an ideal clock up to placement and on the built tree
from then on; hold is at the fast corner. Overflow is global routing's, in
tracks. Area is placed standard-cell area without the memories. A dash means
the run did not reach the stage that gives the figure. Runs with a record have
it in this folder.

.. list-table::
   :header-rows: 1
   :widths: 6 8 10 12 9 9 8 10 8 8 12

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - R3
     - slice
     - 752326b
     - placement
     - +63.8
     - 0
     - -
     - -
     - -
     - 4,034
     - Slice outline and growth allowance
   * - R4
     - slice
     - cc975d0
     - placement
     - +41.4
     - 0
     - -
     - -
     - -
     - 4,023
     - Slice outline and growth allowance
   * - R5
     - top
     - d1eb142
     - placement
     - -728.8
     - -1,432
     - -
     - 5,605
     - -
     - 7,856
     -
   * - R7
     - top
     - d1eb142
     - placement
     - -849.2
     - -2,017
     - -
     - 23,748
     - -
     - 7,925
     - Top congestion in the channels between slices
   * - R8
     - top
     - d1eb142
     - placement
     - -1,445
     - -
     - -
     - 72,124
     - -
     - -
     - Top congestion in the channels between slices
   * - R13
     - top
     - 9dae365
     - placement
     - -321.8
     - -37.6
     - -
     - 2,566
     - -
     - 7,329
     - Aggregate bank and south band height
   * - R14
     - top
     - 4feb8c8
     - placement
     - -307.7
     - -21.1
     - -
     - 7,151
     - -
     - 6,328
     - Aggregate bank and south band height
   * - E4
     - top
     - 4feb8c8
     - placement
     - -350.3
     - -3.9
     - -
     - 0
     - -
     - 6,113
     - Aggregate bank and south band height
   * - R15
     - slice
     - e276ca6
     - clock tree
     - -
     - -
     - -
     - -
     - -
     - -
     - Slice clock tree and the early memory clock
   * - R16
     - slice
     - e276ca6
     - detailed route
     - +27.6
     - 0
     - +8.3
     - 0
     - 1,380
     - -
     - Slice clock tree and the early memory clock
   * - R17
     - slice
     - b994071
     - GDS
     - +29.5
     - 0
     - +5.7
     - 0
     - 0
     - 3,903
     - Slice clock tree and the early memory clock
   * - S1
     - slice
     - b994071
     - sign-off
     - +29.5
     - 0
     - +5.7
     - -
     - 0
     - 3,903
     - Slice sign-off runs
   * - R18
     - slice
     - e3b3ecd
     - GDS
     - +29.5
     - 0
     - +10.3
     - 0
     - 0
     - 3,887
     - Slice clock tree and the early memory clock
   * - S2
     - slice
     - e3b3ecd
     - sign-off
     - +29.5
     - 0
     - +10.3
     - -
     - 0
     - 3,887
     - Slice sign-off runs
   * - R20
     - slice
     - 4f9f869
     - GDS
     - +28.8
     - 0
     - +6.4
     - 0
     - 0
     - 3,943
     -
   * - R21
     - top
     - 4f9f869
     - detailed route
     - met at global route
     - -
     - +12.1
     - 83
     - 1,743 (stopped)
     - -
     - Top detailed routing around the aggregate bank
   * - R22
     - top
     - 50e8074
     - GDS
     - -45.6
     - -
     - +8.6
     - 158
     - 35
     - 7,702
     - Top detailed routing around the aggregate bank
   * - S3
     - slice
     - 6e83de3
     - sign-off
     - +35.9
     - 0
     - +4.6
     - -
     - 0
     - 3,943
     - Slice sign-off runs
   * - R23
     - top
     - 6e83de3
     - GDS
     - -3.2
     - -0.003
     - +11.8
     - 99
     - 0
     - 7,384
     - Top detailed routing around the aggregate bank
   * - T1
     - top
     - 6e83de3
     - sign-off timing
     - +6.4
     - 0
     - +11.7
     - -
     - -
     - 7,384
     - Top detailed routing around the aggregate bank
   * - R24
     - top
     - 1fa3a46
     - global route
     - -554.3
     - -190.1
     - +1.3
     - -
     - -
     - -
     - Slice views, repair at global route and the south band
   * - R25
     - top
     - 1fa3a46
     - global route
     - -550.8
     - -186.2
     - +1.3
     - -
     - -
     - -
     - Slice views, repair at global route and the south band
   * - R26
     - top
     - 1fa3a46
     - global route
     - -97.5
     - -25.5
     - +1.3
     - -
     - -
     - -
     - Slice views, repair at global route and the south band
   * - R27
     - top
     - 00d3272
     - detailed route
     - -
     - -
     - -
     - 674
     - 23,303
     - -
     - Slice views, repair at global route and the south band
   * - R29
     - top
     - 0ca7c0c
     - detailed route (stopped)
     - +12.9 (tree)
     - 0
     - +12.0
     - 38
     - 6 to 14
     - -
     - Slice views, repair at global route and the south band
   * - R30
     - top
     - 0ca7c0c
     - placement
     - -174.5
     - -73.5
     - -
     - -
     - -
     - -
     - Slice views, repair at global route and the south band
   * - R31
     - top
     - 059d7e5
     - closing ECO (stopped)
     - -30.8
     - -1.2
     - +4.9
     - 38
     - 3, ECO 1,128
     - -
     - Slice views, repair at global route and the south band
   * - S4
     - slice
     - 168a7c4
     - sign-off, SIGNOFF PASS
     - +35.9
     - 0
     - +4.6
     - -
     - 0
     - 3,943
     - Slice views, repair at global route and the south band
   * - R32
     - top
     - f7b51c1
     - GDS
     - -56.8
     - -15.7
     - +3.2
     - 1
     - 0
     - 6,670
     - Slice views, repair at global route and the south band
   * - T2
     - top
     - f7b51c1
     - sign-off, SIGNOFF FAIL
     - -60.1
     - -12.35
     - +1.6
     - -
     - 0
     - 6,670
     - Slice views, repair at global route and the south band
   * - E1
     - top
     - 2f72eb5
     - sign-off equivalence only
     - -
     - -
     - -
     - -
     - -
     - 6,670
     - Slice views, repair at global route and the south band
   * - E2
     - top
     - dedb1a8
     - sign-off RTL check only
     - -
     - -
     - -
     - -
     - -
     - 6,670
     - Slice views, repair at global route and the south band
   * - R33a
     - top
     - 935fd39 + trial
     - global routing, detailed routing stopped
     - +27.4
     - 0
     - +12.0
     - 940
     - -
     - 6,815
     - Aggregate meter fences
   * - R33b
     - top
     - 935fd39 + trial
     - global routing
     - +3.6
     - 0
     - +11.8
     - 5,042
     - -
     - -
     - Aggregate meter fences
   * - R33b'
     - top
     - 935fd39 + trial
     - global routing
     - +12.7
     - 0
     - +12.0
     - 11,870
     - -
     - -
     - Aggregate meter fences
   * - R33c
     - top
     - 935fd39 + trial
     - global routing
     - +1.6
     - 0
     - +12.0
     - 1
     - -
     - -
     - Aggregate meter fences
   * - R33d
     - top
     - d0a9f75
     - final
     - +4.8
     - 0
     - +2.3
     - 1
     - 0
     - 6,900
     - Aggregate meter fences
   * - R34
     - top
     - d0a9f75 + ECO trial
     - final
     - +7.8
     - 0
     - +3.9
     - 1
     - 0
     - -
     - Aggregate meter fences
   * - R35
     - top
     - d0a9f75 + ECO trial
     - final
     - +9.0
     - 0
     - +5.5
     - 1
     - 0
     - -
     - Aggregate meter fences
   * - R36
     - top
     - 1fa8ae0
     - final
     - -1.4
     - -0.002
     - +6.0
     - 1
     - 0
     - -
     - Aggregate meter fences
   * - C1
     - slice
     - f2198b8
     - final
     - +39.6
     - 0
     - +7.4
     - -
     - 0
     - 3,935
     - Clock trees of the slice and the top
   * - C2 to C8
     - top
     - f2198b8 + trunk trials
     - final
     - -59.4 to -31.1
     - -
     - +0.8 to +6.1
     - -
     - 0
     - -
     - Clock trees of the slice and the top
   * - I1, I2
     - top
     - d80c09f, 27faa81
     - sign-off IR check only
     - -
     - -
     - -
     - -
     - -
     - -
     - Top static IR drop and its power grid
   * - M0, M2
     - slice
     - 5b928bf, f5121d3
     - sign-off bench and mutants
     - -
     - -
     - -
     - -
     - -
     - -
     - The slice's own testbench as its main bench
   * - R37
     - top
     - f659fbd + trial
     - global routing
     - -
     - -
     - -
     - 5,029
     - -
     - -
     - Clock trees of the slice and the top
   * - R38
     - top
     - f659fbd + 2811a76
     - final
     - -39.9
     - -0.393
     - +2.2
     - -
     - 0
     - -
     - Clock trees of the slice and the top
   * - S5
     - slice
     - 2e6e9db
     - sign-off, SIGNOFF PASS
     - +33.9
     - 0
     - +5.0
     - -
     - 0
     - 3,948
     - -
   * - R39
     - top
     - a0f74b5
     - final
     - -1.1
     - -0.003
     - +5.9
     - 3
     - 0
     - 7,053
     - Aggregate meter fences
   * - R40
     - top
     - a0f74b5 + ECO trial
     - final
     - -17.1
     - -0.085
     - +6.0
     - 3
     - 0
     - -
     - Aggregate meter fences
   * - R41
     - top
     - a0f74b5 + ECO trial
     - final
     - -17.1
     - -0.027
     - +6.6
     - 3
     - 0
     - -
     - Aggregate meter fences
   * - R42
     - top
     - d861f4c
     - final
     - -2.3
     - -0.005
     - +5.3
     - 3
     - 0
     - 7,053
     - Aggregate meter fences
   * - T4
     - top
     - d861f4c
     - sign-off, stopped out of memory after 29 checks passed
     - +0.9
     - 0
     - +3.2
     - -
     - 0
     - 7,053
     - -
   * - T4R
     - top
     - d861f4c
     - sign-off routing, antenna, levels and goals only: routing and levels pass
     - -
     - -
     - -
     - -
     - 0
     - 7,053
     - -
   * - B3
     - slice B0
     - 55ea9c4
     - B0 ECO, sign-off slack, electrical, frozen and sdc
     - +33.9
     - 0
     - +6.5
     - -
     - 0
     - -
     - Revision B0 ECO
   * - B4
     - top B0
     - 55ea9c4
     - B0 ECO, sign-off slack, electrical and frozen
     - +3.6
     - 0
     - +1.2
     - -
     - 0
     - -
     - Revision B0 ECO
   * - B5
     - top B0
     - 6f46aab, edited
     - stopped in the touch-up (RSZ-3006)
     - -
     - -
     - -
     - -
     - -
     - -
     - Revision B0 ECO
   * - B6
     - top B0
     - 6f46aab, edited
     - B0 ECO, flow timing only
     - -
     - -
     - -
     - -
     - 0
     - -
     - Revision B0 ECO
   * - B7
     - top B0
     - 6f46aab, edited
     - B0 ECO, flow timing only
     - +9.0
     - 0
     - +0.4
     - -
     - 0
     - -
     - Revision B0 ECO
   * - B8
     - top B0
     - 6f46aab, edited
     - B0 ECO, flow timing only
     - +4.9
     - 0
     - +5.0
     - -
     - 0
     - -
     - Revision B0 ECO
   * - B9
     - top B0
     - 4f31547
     - B0 ECO, flow timing only
     - +2.2
     - 0
     - +5.0
     - -
     - 0
     - -
     - Revision B0 ECO
   * - B10
     - top B0
     - 123ab71
     - B0 ECO, flow timing only
     - +3.4
     - 0
     - +5.0
     - -
     - 0
     - -
     - Revision B0 ECO
   * - R43
     - slice
     - dbf64e5
     - final (first release run, cut off)
     - +24.4
     - 0
     - +6.4
     - 2
     - 0
     - 3,948
     - Release 1.0
   * - R44
     - top
     - dbf64e5
     - final (first release run, cut off)
     - -2.3
     - -0.005
     - +5.3
     - 3
     - 0
     - 7,053
     - Release 1.0
   * - S6
     - slice
     - dbf64e5
     - sign-off of R43, SIGNOFF PASS
     - +33.9
     - 0
     - +5.0
     - -
     - 0
     - 3,948
     - Release 1.0
   * - T5
     - top
     - dbf64e5
     - sign-off of R44, SIGNOFF PASS
     - +0.9
     - 0
     - +3.2
     - -
     - 0
     - 7,053
     - Release 1.0
   * - B11
     - slice B0
     - dbf64e5
     - B0 ECO on R43 (release run)
     - +24.4
     - 0
     - +7.3
     - -
     - 0
     - -
     - Revision B0 ECO
   * - B12
     - top B0
     - dbf64e5
     - B0 ECO on R44 (release run)
     - +3.4
     - 0
     - +5.0
     - -
     - 0
     - -
     - Revision B0 ECO
   * - S7
     - slice B0
     - dbf64e5
     - sign-off of B11, SIGNOFF PASS
     - +33.9
     - 0
     - +6.5
     - -
     - 0
     - 3,948
     - Release 1.0
   * - T6
     - top B0
     - dbf64e5
     - sign-off of B12, SIGNOFF PASS
     - +8.6
     - 0
     - +2.5
     - -
     - 0
     - 7,131
     - Release 1.0
   * - B13
     - top B0
     - dbf64e5 and a patch
     - trial: B12's second pass again, flow timing only
     - +4.8
     - 0
     - +5.0
     - -
     - 0
     - -
     - Revision B0 ECO
   * - C9
     - top
     - R44 and edits
     - final, leaf balance without slices
     - -8.4
     - -0.015
     - +3.8
     - -
     - 0
     - -
     - Clock trees of the slice and the top
   * - C10
     - top
     - R44 and edits
     - final, slices as leaves
     - -26.6
     - -0.286
     - +6.1
     - -
     - 0
     - -
     - Clock trees of the slice and the top
   * - T7
     - top
     - C10
     - sign-off, timing group only
     - -21.5
     - -0.061
     - pass
     - -
     - -
     - -
     - Clock trees of the slice and the top
   * - C11
     - top
     - R44 and edits
     - final, shared delay first
     - -12.2
     - -0.028
     - +7.4
     - -
     - 0
     - -
     - Clock trees of the slice and the top
   * - T8
     - top
     - C11
     - sign-off, timing group only
     - -8.9
     - -0.009
     - pass
     - -
     - -
     - -
     - Clock trees of the slice and the top
   * - C12
     - top
     - R44 and edits
     - final, shared delay, best chains kept
     - -11.0
     - -0.029
     - +5.5
     - -
     - 0
     - -
     - Clock trees of the slice and the top
   * - C13
     - top
     - R44 and edits
     - stopped in the closing ECO (16 ps window)
     - -
     - -
     - -
     - -
     - -
     - -
     - Clock trees of the slice and the top
   * - C14
     - top
     - R44 and edits
     - final, three leaf rounds
     - -17.2
     - -0.017
     - +6.3
     - -
     - 0
     - -
     - Clock trees of the slice and the top
   * - B14
     - top B0
     - C14 and edits
     - trial B0 ECO, flow timing only
     - -9.0
     - -0.022
     - +5.0
     - -
     - 0
     - -
     - Clock trees of the slice and the top
   * - C17
     - top
     - R44 and edits
     - final, repair again after routing
     - -2.4
     - -0.002
     - +6.3
     - -
     - 0
     - -
     - Clock trees of the slice and the top
   * - C18
     - top
     - R44 and 1a62622
     - final, C17 with named delay nets
     - -2.4
     - -0.002
     - +6.3
     - -
     - 0
     - -
     - Clock trees of the slice and the top
   * - B16
     - top B0
     - C18 and c906c77
     - trial second pass with setup repair, stopped in round 4
     - -
     - -
     - -
     - -
     - -
     - -
     - Clock trees of the slice and the top
   * - R45
     - slice
     - 4d545db
     - final (first release run, cut off)
     - +24.4
     - 0
     - +6.4
     - 2
     - 0
     - 3,948
     - Release 1.1
   * - R46
     - top
     - 4d545db
     - final (first release run, cut off)
     - -2.4
     - -0.002
     - +6.3
     - 3
     - 0
     - 7,251
     - Release 1.1
   * - S11
     - slice
     - 4d545db
     - sign-off of R45, SIGNOFF PASS (first release run)
     - +33.9
     - 0
     - +5.0
     - -
     - 0
     - -
     - Release 1.1
   * - T10
     - top
     - 4d545db
     - sign-off of R46, SIGNOFF PASS (first release run)
     - +2.3
     - 0
     - +4.2
     - -
     - 0
     - -
     - Release 1.1
   * - B17
     - slice B0
     - 4d545db
     - B0 ECO on R45 (first release run, cut off)
     - +24.4
     - 0
     - +7.3
     - -
     - 0
     - 3,948
     - Revision B0 ECO
   * - B18
     - top B0
     - 4d545db
     - B0 ECO on R46 (first release run, cut off)
     - +6.4
     - 0
     - +5.0
     - -
     - 0
     - 7,344
     - Revision B0 ECO
   * - S12
     - slice B0
     - 4d545db
     - sign-off of B17, cut off by the machine's shutdown
     - -
     - -
     - -
     - -
     - -
     - -
     - Release 1.1
   * - R47
     - slice
     - 181d2c8
     - final (release run)
     - +24.4
     - 0
     - +6.4
     - 2
     - 0
     - 3,948
     - Release 1.1
   * - R48
     - top
     - 181d2c8
     - final (release run)
     - -2.4
     - -0.002
     - +6.3
     - 3
     - 0
     - 7,251
     - Release 1.1
   * - S13
     - slice
     - 181d2c8
     - sign-off of R47, SIGNOFF PASS
     - +33.9
     - 0
     - +5.0
     - -
     - 0
     - -
     - Release 1.1
   * - T12
     - top
     - 181d2c8
     - sign-off of R48, SIGNOFF PASS
     - +2.3
     - 0
     - +4.2
     - -
     - 0
     - -
     - Release 1.1
   * - B19
     - slice B0
     - 181d2c8
     - B0 ECO on R47 (release run)
     - +24.4
     - 0
     - +7.3
     - -
     - 0
     - 3,948
     - Revision B0 ECO
   * - B20
     - top B0
     - 181d2c8
     - B0 ECO on R48 (release run)
     - +6.4
     - 0
     - +5.0
     - -
     - 0
     - 7,344
     - Revision B0 ECO
   * - S14
     - slice B0
     - 181d2c8
     - sign-off of B19, SIGNOFF PASS
     - +33.9
     - 0
     - +6.5
     - -
     - 0
     - -
     - Release 1.1
   * - T13
     - top B0
     - 181d2c8
     - sign-off of B20, SIGNOFF PASS
     - +5.3
     - 0
     - +1.6
     - -
     - 0
     - -
     - Release 1.1
   * - S15
     - slice
     - 181d2c8
     - ``--release`` on S13's build, SIGNOFF PASS
     - +33.9
     - 0
     - +5.0
     - -
     - 0
     - -
     - Release 1.1
   * - S16
     - slice B0
     - 181d2c8
     - ``--release`` on S14's build, SIGNOFF PASS
     - +33.9
     - 0
     - +6.5
     - -
     - 0
     - -
     - Release 1.1
   * - T14
     - top
     - 181d2c8
     - ``--release`` on T12's build, SIGNOFF PASS
     - +2.3
     - 0
     - +4.2
     - -
     - 0
     - -
     - Release 1.1
   * - B21
     - top B0
     - 181d2c8 and edits
     - trial second pass, named nets rerouted
     - -1.3
     - -0.003
     - +1.4
     - -
     - 0
     - -
     - Revision B0 ECO
   * - B22
     - top B0
     - 181d2c8 and edits
     - trial second pass, layer adjustments
     - +6.4
     - 0
     - +5.0
     - -
     - 0
     - 7,344
     - Revision B0 ECO
   * - B23
     - top B0
     - 181d2c8 and edits
     - trial both passes, clock wires fixed
     - +0.8
     - 0
     - +5.0
     - -
     - 0
     - -
     - Revision B0 ECO
   * - C19
     - top
     - c838121 and edits
     - closing ECO trial, window 12 ps
     - +0.8
     - 0
     - +6.8
     - 3
     - 0
     - 7,374
     - Revision B0 ECO
   * - C20
     - top
     - c838121 and edits
     - trial, leaf clock nets ruled
     - -2.2
     - -0.002
     - +7.2
     - 2
     - 0
     - 7,316
     - Revision B0 ECO
   * - T15
     - top
     - c838121 and edits
     - sign-off timing and electrical on C20
     - +1.0
     - 0
     - +4.8
     - -
     - -
     - -
     - Revision B0 ECO
   * - B24
     - top B0
     - c838121 and edits
     - B0 ECO trial on C20
     - -0.2
     - -0.0002
     - +4.8
     - -
     - 0
     - -
     - Revision B0 ECO
   * - T16
     - top B0
     - c838121 and edits
     - sign-off timing, electrical, frozen on B24
     - +0.4
     - 0
     - +3.3
     - -
     - -
     - -
     - Revision B0 ECO
   * - C21
     - top
     - c838121 and edits
     - trial, closing touch-up in rounds
     - +4.8
     - 0
     - +7.1
     - 2
     - 0
     - 7,317
     - Revision B0 ECO
   * - T17
     - top
     - c838121 and edits
     - sign-off timing and electrical on C21
     - -1.2
     - -0.001
     - +5.0
     - -
     - -
     - -
     - Revision B0 ECO
   * - B25
     - top B0
     - c838121 and edits
     - B0 ECO trial on C21
     - +2.0
     - 0
     - +5.1
     - -
     - 0
     - -
     - Revision B0 ECO
   * - C22
     - top
     - c838121 and edits
     - closing ECO trial, stopped
     - -
     - -
     - -
     - 2
     - -
     - -
     - Revision B0 ECO
   * - C23
     - top
     - c838121 and edits
     - trial, hold buffers off setup-critical segments
     - +1.0
     - 0
     - +7.2
     - 2
     - 0
     - 7,317
     - Revision B0 ECO
   * - T18
     - top
     - c838121 and edits
     - sign-off timing and electrical on C23
     - +8.3
     - 0
     - +5.0
     - -
     - -
     - -
     - Revision B0 ECO
   * - B26
     - top B0
     - c838121 and edits
     - B0 ECO trial on C23, tree locked
     - +0.4
     - 0
     - +5.0
     - -
     - -
     - -
     - Revision B0 ECO
   * - T19
     - top B0
     - c838121 and edits
     - sign-off timing, electrical, frozen on B26
     - +9.1
     - 0
     - +4.1
     - -
     - -
     - -
     - Revision B0 ECO
   * - B27
     - top B0
     - c838121 and edits
     - B0 ECO trial on C23, eight touch-up rounds, stopped in round 3
     - -
     - -
     - -
     - -
     - -
     - -
     - Revision B0 ECO
   * - R49
     - slice
     - 123c2b9
     - final (second release 1.1 run)
     - -
     - -
     - -
     - -
     - -
     - -
     - Release 1.1
   * - R50
     - top
     - 123c2b9
     - final (second release 1.1 run)
     - -
     - -
     - -
     - -
     - -
     - -
     - Release 1.1
   * - S17
     - slice
     - 123c2b9
     - sign-off of R49, SIGNOFF PASS
     - +33.9
     - 0
     - +5.0
     - -
     - 0
     - -
     - Release 1.1
   * - T20
     - top
     - 123c2b9
     - sign-off of R50, SIGNOFF PASS
     - +8.3
     - 0
     - +5.0
     - -
     - 0
     - -
     - Release 1.1
   * - B28
     - slice B0
     - 123c2b9
     - B0 ECO on R49 (second release 1.1 run)
     - -
     - -
     - -
     - -
     - -
     - -
     - Revision B0 ECO
   * - B29
     - top B0
     - 123c2b9
     - B0 ECO on R50 (second release 1.1 run)
     - +0.3
     - 0
     - +5.0
     - -
     - 0
     - 7,433
     - Revision B0 ECO
   * - S18
     - slice B0
     - 123c2b9
     - sign-off of B28, SIGNOFF PASS
     - +33.9
     - 0
     - +6.5
     - -
     - 0
     - -
     - Release 1.1
   * - T21
     - top B0
     - 123c2b9
     - sign-off of B29, SIGNOFF PASS
     - +2.3
     - 0
     - +3.8
     - -
     - 0
     - -
     - Release 1.1
   * - S19
     - slice
     - 123c2b9
     - ``--release`` on S17's build, SIGNOFF PASS
     - +33.9
     - 0
     - +5.0
     - -
     - 0
     - -
     - Release 1.1
   * - R51
     - slice
     - 9a7e7ab
     - final (release run)
     - +24.4
     - 0
     - +6.4
     - 0
     - 0
     - 3,948
     - Release 1.1
   * - R52
     - top
     - 9a7e7ab
     - final (release run)
     - +1.0
     - 0
     - +7.2
     - 2
     - 0
     - 7,317
     - Release 1.1
   * - S20
     - slice
     - 9a7e7ab
     - sign-off of R51, SIGNOFF PASS
     - +33.9
     - 0
     - +5.0
     - -
     - 0
     - -
     - Release 1.1
   * - T22
     - top
     - 9a7e7ab
     - sign-off of R52, SIGNOFF PASS
     - +8.3
     - 0
     - +5.0
     - -
     - 0
     - -
     - Release 1.1
   * - B30
     - slice B0
     - 9a7e7ab
     - B0 ECO on R51 (release run)
     - +24.4
     - 0
     - +7.3
     - -
     - 0
     - 3,948
     - Revision B0 ECO
   * - B31
     - top B0
     - 9a7e7ab
     - B0 ECO on R52 (release run)
     - +0.3
     - 0
     - +5.0
     - -
     - 0
     - 7,433
     - Revision B0 ECO
   * - S21
     - slice B0
     - 9a7e7ab
     - sign-off of B30, SIGNOFF PASS
     - +33.9
     - 0
     - +6.5
     - -
     - 0
     - -
     - Release 1.1
   * - T23
     - top B0
     - 9a7e7ab
     - sign-off of B31, SIGNOFF PASS
     - +2.3
     - 0
     - +3.8
     - -
     - 0
     - -
     - Release 1.1
   * - S22
     - slice
     - 9a7e7ab
     - ``--release`` on S20's build, SIGNOFF PASS
     - +33.9
     - 0
     - +5.0
     - -
     - 0
     - -
     - Release 1.1
   * - S23
     - slice B0
     - 9a7e7ab
     - ``--release`` on S21's build, SIGNOFF PASS
     - +33.9
     - 0
     - +6.5
     - -
     - 0
     - -
     - Release 1.1
   * - T24
     - top
     - 9a7e7ab
     - ``--release`` on T22's build, SIGNOFF PASS
     - +8.3
     - 0
     - +5.0
     - -
     - 0
     - -
     - Release 1.1
   * - T25
     - top B0
     - 9a7e7ab
     - ``--release`` on T23's build, SIGNOFF PASS
     - +2.3
     - 0
     - +3.8
     - -
     - 0
     - -
     - Release 1.1
   * - R53
     - slice
     - a1f309a
     - final (repeat of the release run)
     - +24.4
     - 0
     - +6.4
     - 0
     - 0
     - 3,948
     - Release 1.1
   * - R54
     - top
     - a1f309a
     - final (repeat of the release run)
     - +1.0
     - 0
     - +7.2
     - 2
     - 0
     - 7,317
     - Release 1.1
   * - S24
     - slice
     - a1f309a
     - sign-off of R53, SIGNOFF PASS
     - +33.9
     - 0
     - +5.0
     - -
     - 0
     - -
     - Release 1.1
   * - T26
     - top
     - a1f309a
     - sign-off of R54, SIGNOFF PASS
     - +8.3
     - 0
     - +5.0
     - -
     - 0
     - -
     - Release 1.1
   * - B32
     - slice B0
     - a1f309a
     - B0 ECO on R53
     - +24.4
     - 0
     - +7.3
     - -
     - 0
     - 3,948
     - Release 1.1
   * - B33
     - top B0
     - a1f309a
     - B0 ECO on R54
     - +0.3
     - 0
     - +5.0
     - -
     - 0
     - 7,433
     - Release 1.1
   * - S25
     - slice B0
     - a1f309a
     - sign-off of B32, SIGNOFF PASS
     - +33.9
     - 0
     - +6.5
     - -
     - 0
     - -
     - Release 1.1
   * - T27
     - top B0
     - a1f309a
     - sign-off of B33, SIGNOFF PASS
     - +2.3
     - 0
     - +3.8
     - -
     - 0
     - -
     - Release 1.1
   * - M5, M6
     - top
     - c838121, aedf593
     - sign-off bench
     - -
     - -
     - -
     - -
     - -
     - -
     - Top testbench against the mutant survivors
   * - R55
     - slice
     - 4c82d47
     - clock tree (stopped)
     - +47.6
     - 0
     - +27.1
     - -
     - -
     - 3,984
     - Row reuse and reset timing
   * - R56
     - slice
     - 4c82d47
     - final
     - +32.6
     - 0
     - +7.1
     - 1
     - 0
     - 4,132
     - Row reuse and reset timing
   * - S26
     - slice
     - 4c82d47
     - sign-off groups on R56, passed
     - +43.1
     - 0
     - +5.8
     - -
     - 0
     - -
     - Row reuse and reset timing
   * - R57
     - top
     - 4c82d47
     - final
     - +5.7
     - 0
     - +7.4
     - -
     - -
     - 7,513
     - Row reuse and reset timing
   * - R58
     - top
     - 4c82d47
     - final
     - +1.2
     - 0
     - +7.6
     - -
     - 0
     - 7,302
     - Row reuse and reset timing
   * - T28
     - top
     - 4c82d47
     - sign-off groups on R58, sdc failed
     - +5.1
     - 0
     - +4.0
     - -
     - 0
     - -
     - Row reuse and reset timing
   * - B34
     - slice B0
     - 4c82d47
     - B0 ECO on R56, three threads
     - +32.6
     - 0
     - +7.3
     - -
     - 0
     - -
     - Row reuse and reset timing
   * - B35
     - top B0
     - 4c82d47
     - B0 ECO on R58, three threads
     - +2.0
     - 0
     - +5.0
     - -
     - 0
     - -
     - Row reuse and reset timing
   * - R59
     - top
     - 4c82d47
     - clock tree (stopped)
     - -
     - -
     - -
     - -
     - -
     - -
     - Row reuse and reset timing
   * - R60
     - top
     - b0c250a
     - final
     - -15.5
     - -0.048
     - +6.6
     - 134
     - 1,049
     - 7,562
     - Row reuse and reset timing
   * - R61
     - top
     - b0c250a
     - final
     - -80.6
     - -2.514
     - +6.7
     - 134
     - 0
     - 7,574
     - Row reuse and reset timing
   * - R62
     - top
     - a1f309a
     - final
     - +1.0
     - 0
     - +7.2
     - 2
     - 0
     - 7,317
     - Row reuse and reset timing
   * - R63
     - top
     - 6b438c1
     - global routing, four threads
     - -152.6
     - -3.707
     - -31.0
     - 7
     - -
     - 7,324
     - Row reuse and reset timing
   * - R64
     - top
     - a1f309a
     - global routing, four threads
     - -206.0
     - -10.713
     - -60.6
     - 531
     - -
     - 7,085
     - Row reuse and reset timing
   * - R65
     - top
     - 6b438c1
     - closing ECO (stopped)
     - -210.7
     - -12.863
     - -44.1
     - 2
     - -
     - -
     - Row reuse and reset timing
   * - R66
     - top
     - 6b438c1
     - final
     - -7.5
     - -0.034
     - +7.3
     - 3
     - 0
     - 7,417
     - Row reuse and reset timing
   * - R67
     - top
     - 6b438c1
     - final, 1,244 nets unwired
     - -
     - -
     - -
     - 3
     - -
     - 7,417
     - Row reuse and reset timing
   * - R68
     - top
     - 6b438c1
     - final
     - -5.7
     - -0.014
     - +7.2
     - 3
     - 0
     - 7,417
     - Row reuse and reset timing
   * - T29
     - top
     - 6b438c1
     - sign-off groups on R68, slack failed
     - -8.1
     - -0.026
     - +4.5
     - -
     - -
     - -
     - Row reuse and reset timing
   * - R69
     - top
     - 6b438c1
     - final
     - -5.7
     - -0.014
     - +7.2
     - 3
     - 0
     - 7,417
     - Row reuse and reset timing
   * - R70
     - top
     - 6b438c1
     - final
     - -5.7
     - -0.014
     - +7.2
     - 3
     - 0
     - 7,417
     - Row reuse and reset timing
   * - R71
     - top
     - 1e9fdfa
     - final
     - +3.0
     - 0
     - +8.0
     - 1
     - 0
     - 6,878
     - Row reuse and reset timing
   * - R72
     - slice
     - 5826325
     - clock tree (stopped)
     - -
     - -
     - -
     - -
     - -
     - -
     - Row reuse and reset timing
   * - R73
     - slice
     - 5826325
     - clock tree (stopped)
     - -
     - -
     - -
     - -
     - -
     - -
     - Row reuse and reset timing
   * - R74
     - slice
     - 5826325
     - final
     - +36.2
     - 0
     - +9.2
     - -
     - 0
     - 4,108
     - Row reuse and reset timing
   * - R75
     - slice
     - 5826325
     - final
     - +39.2
     - 0
     - -1.3
     - -
     - 0
     - 4,028
     - Row reuse and reset timing
   * - R76
     - slice
     - 5826325
     - final
     - +32.7
     - 0
     - -3.3
     - -
     - 0
     - 4,052
     - Row reuse and reset timing
   * - S27
     - slice
     - 5826325
     - sign-off timing groups on R76, slack failed
     - +39.7
     - 0
     - -0.4
     - -
     - -
     - -
     - Row reuse and reset timing
   * - R77
     - top
     - 5826325
     - final
     - +5.9
     - 0
     - +7.0
     - -
     - 0
     - 7,031
     - Row reuse and reset timing
   * - R78
     - slice
     - 5826325
     - final
     - +32.5
     - 0
     - +7.0
     - -
     - 0
     - 4,052
     - Row reuse and reset timing
   * - R79
     - slice
     - 3fabb38
     - final (run of 3fabb38)
     - +32.5
     - 0
     - +7.0
     - 1
     - 0
     - 4,052
     - Row reuse and reset timing
   * - R80
     - top
     - 3fabb38
     - final (run of 3fabb38)
     - +9.2
     - 0
     - +7.0
     - 1
     - 0
     - 7,143
     - Row reuse and reset timing
   * - S28
     - slice
     - 3fabb38
     - sign-off of R79, SIGNOFF PASS
     - +39.8
     - 0
     - +10.5
     - -
     - 0
     - -
     - Row reuse and reset timing
   * - T30
     - top
     - 3fabb38
     - sign-off of R80, SIGNOFF PASS
     - +12.2
     - 0
     - +4.3
     - -
     - 0
     - -
     - Row reuse and reset timing
   * - B36
     - slice B0
     - 3fabb38
     - B0 ECO on R79
     - -
     - -
     - -
     - -
     - 0
     - -
     - Row reuse and reset timing
   * - B37
     - top B0
     - 3fabb38
     - B0 ECO on R80
     - -
     - -
     - -
     - -
     - 0
     - -
     - Row reuse and reset timing
   * - S29
     - slice B0
     - 3fabb38
     - sign-off of B36, SIGNOFF PASS
     - +39.7
     - 0
     - +7.0
     - -
     - 0
     - -
     - Row reuse and reset timing
   * - T31
     - top B0
     - 3fabb38
     - sign-off of B37, SIGNOFF PASS
     - +16.8
     - 0
     - +2.8
     - -
     - 0
     - -
     - Row reuse and reset timing
   * - R81
     - slice
     - a1066d9
     - final
     - +31.1
     - 0
     - +11.8
     - 1
     - 0
     - 4,043
     - Report rate and the three open targets
   * - R82
     - top
     - a1066d9
     - detailed routing (stopped)
     - -175.4
     - -8.5
     - -92.9
     - 239
     - -
     - 6,948
     - Report rate and the three open targets
   * - R83
     - top
     - a1066d9
     - closing ECO (stopped)
     - -140.3
     - -5.8
     - -76.4
     - 237
     - 3,680
     - 6,951
     - Report rate and the three open targets
   * - R84
     - slice
     - 758ee28
     - final
     - +30.7
     - 0
     - +6.7
     - 1
     - 0
     - 4,044
     - Report rate and the three open targets
   * - R85
     - top
     - 758ee28
     - final
     - +8.4
     - 0
     - +8.0
     - 10
     - 0
     - 6,835
     - Report rate and the three open targets
   * - R86
     - slice
     - 60077c1
     - final (run of 60077c1)
     - +30.7
     - 0
     - +6.7
     - 1
     - 0
     - 4,044
     - Report rate and the three open targets
   * - R87
     - top
     - 60077c1
     - final (run of 60077c1)
     - +8.4
     - 0
     - +8.0
     - 10
     - 0
     - 6,835
     - Report rate and the three open targets
   * - S30
     - slice
     - 60077c1
     - sign-off of R86, SIGNOFF PASS
     - +36.2
     - 0
     - +9.2
     - -
     - 0
     - -
     - Report rate and the three open targets
   * - T32
     - top
     - 60077c1
     - sign-off of R87, SIGNOFF PASS
     - +19.2
     - 0
     - +4.9
     - -
     - 0
     - -
     - Report rate and the three open targets
   * - B38
     - slice B0
     - 60077c1
     - B0 ECO on R86
     - -
     - -
     - -
     - -
     - 0
     - -
     - Report rate and the three open targets
   * - B39
     - top B0
     - 60077c1
     - B0 ECO on R87
     - -
     - -
     - -
     - -
     - 0
     - -
     - Report rate and the three open targets
   * - S31
     - slice B0
     - 60077c1
     - sign-off of B38, SIGNOFF PASS
     - +36.2
     - 0
     - +5.9
     - -
     - 0
     - -
     - Report rate and the three open targets
   * - T33
     - top B0
     - 60077c1
     - sign-off of B39, SIGNOFF FAIL (transition)
     - -
     - -
     - -
     - -
     - 0
     - -
     - Report rate and the three open targets
   * - B40
     - top B0
     - e82c568
     - B0 ECO on R87
     - -
     - -
     - -
     - -
     - 0
     - -
     - Report rate and the three open targets
   * - T34
     - top B0
     - e82c568
     - sign-off of B40, SIGNOFF PASS
     - +17.7
     - 0
     - +4.6
     - -
     - 0
     - -
     - Report rate and the three open targets
   * - S32
     - slice
     - cbe1187
     - sign-off --release of R86, SIGNOFF PASS
     - -
     - -
     - -
     - -
     - 0
     - -
     - Report rate and the three open targets
   * - S33
     - slice B0
     - cbe1187
     - sign-off --release of B38, SIGNOFF PASS
     - -
     - -
     - -
     - -
     - 0
     - -
     - Report rate and the three open targets
   * - T35
     - top
     - cbe1187
     - sign-off --release of R87, SIGNOFF PASS
     - -
     - -
     - -
     - -
     - 0
     - -
     - Report rate and the three open targets
   * - R88
     - slice
     - 0b46afd
     - final (run of 0b46afd)
     - +30.7
     - 0
     - +6.7
     - 1
     - 0
     - 4,044
     - Report rate and the three open targets
   * - R89
     - top
     - 0b46afd
     - final (run of 0b46afd)
     - +8.4
     - 0
     - +8.0
     - 10
     - 0
     - 6,835
     - Report rate and the three open targets
   * - S34
     - slice
     - 0b46afd
     - sign-off of R88, SIGNOFF PASS
     - +36.2
     - 0
     - +9.2
     - -
     - 0
     - -
     - Report rate and the three open targets
   * - T36
     - top
     - 0b46afd
     - sign-off of R89, SIGNOFF PASS
     - +19.2
     - 0
     - +4.9
     - -
     - 0
     - -
     - Report rate and the three open targets
   * - B41
     - slice B0
     - 0b46afd
     - B0 ECO on R88
     - -
     - -
     - -
     - -
     - 0
     - -
     - Report rate and the three open targets
   * - B42
     - top B0
     - 0b46afd
     - B0 ECO on R89
     - -
     - -
     - -
     - -
     - 0
     - -
     - Report rate and the three open targets
   * - S35
     - slice B0
     - 0b46afd
     - sign-off of B41, SIGNOFF PASS
     - +36.2
     - 0
     - +5.9
     - -
     - 0
     - -
     - Report rate and the three open targets
   * - T37
     - top B0
     - 0b46afd
     - sign-off of B42, SIGNOFF PASS
     - +17.7
     - 0
     - +4.6
     - -
     - 0
     - -
     - Report rate and the three open targets
   * - S36
     - slice
     - 82ae3d5
     - sign-off --release of R88, SIGNOFF PASS
     - -
     - -
     - -
     - -
     - 0
     - -
     - Report rate and the three open targets
   * - S37
     - slice B0
     - 82ae3d5
     - sign-off --release of B41, SIGNOFF PASS
     - -
     - -
     - -
     - -
     - 0
     - -
     - Report rate and the three open targets
   * - T38
     - top
     - 82ae3d5
     - sign-off --release of R89, SIGNOFF PASS
     - -
     - -
     - -
     - -
     - 0
     - -
     - Report rate and the three open targets
   * - T39
     - top B0
     - 82ae3d5
     - sign-off --release of B42, SIGNOFF PASS
     - -
     - -
     - -
     - -
     - 0
     - -
     - Report rate and the three open targets

In R5 to R14 the worst setup figure includes the scan output ports and
scan_en, which the functional constraints timed as ordinary ports until commits
db71ef9 and 8798e02. From R21 on, the WNS column gives the worst functional
path and leaves out scan_en into the register port's clock, which only the
flow's constraints time (sign-off holds scan_en at 0 by case analysis). S3's
figures are the sign-off command's own.

From R24 on the top is timed against the slice's corrected views, so its
figures are not comparable with earlier runs. R24 to R26 stopped at global
routing, where they were judged; their WNS is on the global routes' estimate,
which overstates the clock skew in the south band (see the record). R31 and
R32 give the closing ECO's starting figures on extracted wires, and R32 its
final ones. S4 is the second of two whole sign-off runs of the slice at
commit 168a7c4 (the first wrote ``runs/signoff.csv`` with ``--record``).
``runs/signoff.csv`` is written by the sign-off command's ``--record`` option
and committed as it comes.

R33a to R38 were judged at global routing or by the sign-off command's
timing and electrical groups alone; their records give those figures. R36,
R39 and later fence each aggregate meter's token loop, and R39 on carries the
supply mesh of the IR record and the slice of S5. R38 and R41 ran on three
threads, so their layouts differ from an eight-thread build of the same
scripts. The run names C1 to C8, I1 and I2, and M0 to M6 are those of their
records.
T4's figures are read from its timing reports, since the run stopped before
its record. B3 and B4 give B0's hold at FF with 10 ps uncertainty.
B5 to B10 differ only in the top B0 ECO's touch-up; B5 to B8 ran edits of
``flow/top/eco_b0.tcl`` on commit 6f46aab that the later commits replace,
and their figures are the flow's final timing with 10 ps hold uncertainty.
R43 to T6 are the parts of the release run, one ``make signoff`` on a clean
checkout of commit dbf64e5 (record *Release 1.0*); S6, T5, S7 and T6 wrote
``runs/signoff.csv``. B11 and B12 give the flow's final figures of each
ECO, with B0's 10 ps hold uncertainty; S7 and T6 the sign-off command's.
B13 ran ``flow/top/eco_b0.tcl`` with the patch
``runs/b13_touchup_group.patch``, which release 1.0 does not carry.
C9 to C18 are the top's trials of clock balancing in the closing ECO on
eight threads: C9 to C13 from R44's placement or route with edits of the
scripts that later commits replace, C14 to C18 from R44's routed database.
Their figures are the flow's final timing on its own extraction, and their
clock skew is in the record. T7 and T8 ran the sign-off command's timing
group alone on C10 and C11 and failed it (setup, and the delay buffers'
output nets, named like the buffers, see the record). B14 ran revision B0's ECO on C14 with
the flow's extraction in place of sign-off's.
B16 ran the second pass of revision B0's ECO on B15's first with setup
repair in the touch-up rounds, and was stopped in its fourth round to free
the cores for the release run. R45 to B18 are the parts of a first release
run, one ``make signoff`` on a clean checkout of commit 4d545db, that
finished before the machine was shut down during S12, which gave no verdict;
that run's build was lost and its records were not committed. R47 to T13 are the parts of the
release run, the same command on a clean checkout of commit 181d2c8 (record
*Release 1.1*); S13, T12, S14 and T13 wrote ``runs/signoff.csv``. B19 and B20
give the flow's final figures of each ECO, with B0's 10 ps hold uncertainty.
S15, S16 and T14 ran ``signoff run --release`` in the release checkout: S15
beside the make run's B0 ECOs, S16 beside the trial B21, and T14 alone. B21 to B23 are trials of the
B0 top's second pass (and first, for B23) on the release's databases, judged
by their clock skew on the flow's extraction; their figures are the flow's.
C19 to C23 and B24 to B26 are trials of the top's clock for revision B0 after
the release run, on eight threads, in clones of commit c838121 with the edits
that commits e162a28 to bb3f560 then made. Their figures are the flow's final
timing (B0's with 10 ps hold uncertainty), and T15 to T19 are the sign-off
command's timing and electrical groups on them. C22 was stopped after its
closing ECO. Their DRC column is the router's own check of the final layout.
B27 ran B26 again with eight touch-up rounds and was stopped in its third
round. R49 to T21 are the parts of the second release 1.1 run, one ``make
signoff`` with ``--record`` on a clean checkout of commit 123c2b9, whose
sign-off figures wrote ``runs/signoff.csv`` (the flow's figures of R49,
R50 and B28 were not read before the build was lost); S19 ran ``signoff run --release`` beside
its B0 ECOs. That run's build was lost when the machine was replaced, and the
``--release`` runs started after it were cut off with no result. R51 to T23
are the parts of the release run, the same command without ``--record`` on a
clean checkout of commit 9a7e7ab (record *Release 1.1*), whose figures equal
the second run's, and S22 to T25 its ``--release`` runs. B28 to B31 give the
flow's final figures of each ECO, with B0's 10 ps hold uncertainty. R53 to T27
are the parts of one more ``make signoff`` without ``--record``, on a clean
checkout of commit a1f309a (documents only after 9a7e7ab) on the replaced
machine; every figure equals the release run's. The
routers' DRC column is the sign-off command's for sign-off rows and the
router's own for layout rows.
R55 to R78 are the layouts of the repaired RTL (record *Row reuse and reset
timing*), each on the commit named with the edits that the next commits
made; R63 and R64 ran to global routing on four threads in clones, R63 with
the release's constraints and R64 with the release's RTL, and R62 is the
release's own top built again. B34 and B35 ran on three threads. S26, T28,
T29 and S27 ran the sign-off command's layout or timing groups alone, so
their verdicts are partial.
R79 to T31 are the parts of one ``make signoff`` with ``--record`` on a clean
checkout of commit 3fabb38, whose sign-off figures wrote ``runs/signoff.csv``;
the flow's final figures of B36 and B37 were not read.
R81 to R85 are the layouts of the RTL with the transfer notice to all hops
(record *Report rate and the three open targets*), each on the commit named
with the edits that the next commits made; R82 and R83 were stopped, and
their figures are global routing's estimate (R82, R83) and, for R83's router
violations, the closing ECO's first touch-up. R85 ran in a clone. R86 to T34
are the parts of one ``make signoff`` with ``--record`` on a clean checkout
of commit 60077c1, and of the top's B0 made again at commit e82c568 in the
same build; S30, T32, S31 and T34 wrote ``runs/signoff.csv``. S32, S33 and
T35 are the release bars on commit cbe1187 in that build.
R88 to T37 are the parts of one ``make signoff`` with ``--record`` on a clean
checkout of commit 0b46afd on a new machine, whose figures equal those of R86
to T34; S36 to T39 are the release bars on commit 82ae3d5 in that build.
