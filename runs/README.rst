Runs
====

Each run that decided something has a record in this folder. The table gives
its main figures: setup and hold are the worst slack in ps at the slow and fast
corners, after extraction where the stage reached it, else as estimated at
that stage.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - setup WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - area (um2)
   * - R01
     - tile / agg / top
     - synthesis
     - met / met / -66.6
     -
     -
     -
     -
     - 5,312 / 6,870 / 4,445
   * - R02
     - eue_tile
     - placement
     - +57.6
     - 0
     - -67.2
     - 0 (trial)
     -
     - 56.8%
   * - R02
     - eue_agg
     - placement
     - +77.8
     - 0
     - -66.7
     - 28 edges (trial)
     -
     - 56.6%
   * - R02
     - eue_top
     - placement
     - -29.2
     - -46.6
     - -6.4
     - 16 edges (trial)
     -
     -
   * - R03
     - eue_tile
     - final
     - +25.2
     - 0
     - +4.7
     - 0
     - 0
     - 6,049 (58%)
   * - R03
     - eue_agg
     - global route
     - -4.5
     -
     - -28.3
     - 3 tracks
     -
     -
   * - R03
     - eue_top
     - clock tree
     - -15.2
     -
     -
     -
     -
     -
   * - R04
     - eue_agg
     - global route
     - +21.4
     - 0
     - +6.5
     - 2 tracks
     -
     - 58%
   * - R05
     - tile / agg
     - synthesis
     - -72.5 / -136.4 (fan-out model)
     -
     -
     -
     -
     - 5,298 / 6,928

   * - R06
     - eue_tile
     - final
     - +34.6
     - 0
     - +4.7
     - 0
     - 0
     - 58.7%
   * - R06
     - eue_agg
     - final
     - +61.5
     - 0
     - +3.6
     - 0
     - 0
     - 59.1%
   * - R06
     - eue_top
     - final
     - +166.8
     - 0
     - +7.5
     - 0
     - 0
     - 76,309 (die)
   * - R07
     - eue_tile
     - final
     - +20.9
     - 0
     - +8.0
     - 0
     - 0
     - 11,081 (die), 56.3%
   * - R07
     - eue_agg
     - final
     - +40.6
     - 0
     - +10.2
     - 0
     - 0
     - 14,109 (die), 56.1%
   * - R07
     - eue_top
     - final
     - +137.0
     - 0
     - +3.5
     - 0
     - 0
     - 79,616 (die)
   * - R08
     - eue_tile
     - sign-off, PASS
     - +29.8
     - 0
     - +7.6
     - 0
     - 0
     - 11,081 (die), 56.3%
   * - R08
     - eue_agg
     - sign-off, PASS
     - +41.6
     - 0
     - +9.7
     - 0
     - 0
     - 14,109 (die), 56.1%
   * - R08
     - eue_top
     - sign-off, FAIL (5 checks)
     - +142.4
     - 0
     - +1.6
     - 0
     - 0
     - 79,616 (die)
   * - R09
     - eue_top
     - sign-off, PASS
     - +136.6
     - 0
     - +8.3
     - 0
     - 0
     - 79,616 (die)
   * - R10
     - eue_tile
     - placement (CI rehearsal)
     - as R07
     -
     -
     -
     -
     -
   * - R11
     - eue_tile
     - sign-off, PASS (clean make signoff)
     - +29.8
     - 0
     - +7.6
     - 0
     - 0
     - 11,081 (die), 56.3%
   * - R11
     - eue_agg
     - sign-off, PASS (clean make signoff)
     - +41.6
     - 0
     - +9.7
     - 0
     - 0
     - 14,109 (die), 56.1%
   * - R11
     - eue_top
     - sign-off, PASS (clean make signoff)
     - +136.6
     - 0
     - +8.3
     - 0
     - 0
     - 79,616 (die)
   * - R12
     - eue_tile
     - equivalence of the placed and routed netlists
     - as R11
     -
     -
     -
     -
     -
   * - R13
     - eue_top
     - global route and final, trial (not kept)
     - +170.4
     - 0
     - +4.6
     - 0 (1 track at 20 ps)
     -
     - 79,616 (die)
   * - R14
     - eue_tile_eco
     - sign-off, PASS
     - +29.8
     - 0
     - +7.3
     - 0
     - 0
     - 11,081 (die)
   * - R14
     - eue_top_eco
     - sign-off, FAIL (mutants)
     - +136.6
     - 0
     - +8.3
     - 0
     - 0
     - 79,616 (die)
   * - R15
     - all five
     - make release, own check failed (clock spread)
     - +29.8 / +41.6 / +111.9
     - 0
     - +7.6 / +9.7 / +7.7
     - 0
     - 0
     - as R11
   * - R16
     - all five
     - make release, PASS, own checks passed
     - +29.8 / +41.6 / +136.6
     - 0
     - +7.6 / +9.7 / +8.3 (ECO tile +7.3)
     - 0
     - 0
     - as R11
   * - R17
     - eue_top, eue_top_eco
     - input hold stage on R16's build, sign-off PASS
     - +136.6
     - 0
     - +10.1
     - 0
     - 0
     - 79,616 (die)
   * - R18
     - eue_agg
     - mutant survivors; unit testbench as extra bench, release PASS
     -
     -
     -
     -
     -
     -
   * - R19
     - all five
     - make release, PASS, own checks passed
     - +29.8 / +41.6 / +136.6
     - 0
     - +7.6 / +9.7 / +10.1 (ECO tile +7.3)
     - 0
     - 0
     - as R11
   * - R20
     - tile_900 / agg_900 / top_900
     - final, whole sign-off runs PASS
     - +20.1 / +19.9 / +85.8
     - 0
     - +7.3 / +5.0 / +10.5
     - 0
     - 0
     - 56.6% / 56.9% / as R11
   * - R21
     - all eight
     - make release, PASS, own checks passed on three
     - as R19 and R20
     - 0
     - as R19 and R20
     - 0
     - 0
     - as R19 and R20
   * - R22
     - eue_tile_eco / eue_agg / eue_top_eco
     - power table of R21's sign-off runs: 28.92 / 26.08 / 162.94 mW
     - as R21
     -
     - as R21
     -
     -
     - as R21
   * - R23
     - eue_tile_lp / eue_agg_lp / eue_top_lp
     - candidates judged by sign-off power: 17.08 / 17.75 / 12.17 mW (the top's own)
     - 0 at the SRAM gate latches
     - 0
     - +7.4 / +10.1
     - 0 after the top's halo
     -
     - 3,122 / 1,965 um2
   * - R24
     - eue_tile_lp / eue_agg_lp / eue_top_lp
     - whole runs, OPEN (setup goal); 17.08 / 17.75 / 98.23 mW
     - 0 at the latches; +32.4 flat
     - 0
     - +7.4 / +10.1 / +8.4
     - 0
     - 0
     - 55.7% / 55.7% / 2,391
   * - R25
     - all eleven
     - make release, PASS at eight, OPEN at the three low-power ones, own checks passed on four
     - as R21 and R24
     - 0
     - as R21 and R24
     - 0
     - 0
     - as R21 and R24
   * - R26
     - eue_tile_sp / eue_agg_sp / eue_top_sp; eue_tile_mo / eue_top_mo
     - whole runs with --record: PASS at the three spare-cell levels; the changed tile OPEN on the frozen M1 item after its comparison netlist was fixed
     - +28.5 / +62.5 / +162.3; +27.1 / +162.3
     - 0
     - +4.0 / +4.1 / +9.4; +4.0 / +9.4
     - 0 after 15% of M2 held back at the top
     - 0
     - 56.7% / 56.0% / 2,646; 56.7% / 2,646
   * - R27
     - all sixteen
     - make release, PASS at eleven, OPEN at the three low-power ones and the two metal-only ones
     - as R21, R24 and R26
     - 0
     - as R21, R24 and R26
     - 0
     - 0
     - as R21, R24 and R26
   * - R28
     - all sixteen
     - make release from the landing commit, as R27; the view check added to the own checks
     - as R27
     - 0
     - as R27
     - 0
     - 0
     - as R27
   * - R29
     - eue_tile_ar / eue_agg_ar / eue_top_ar
     - area table, trials to detailed routing, outlines fixed, whole runs with --record: PASS at all three after the aggregator's banks moved onto the ECO revision's track grid; own checks pass but the boundary clock spread (48.5 ps at u_tile3 / u_agg, pending)
     - +36.0 / +43.6 / +114.1
     - 0
     - +7.4 / +7.6 / +10.4
     - 0 after 25% of M2 and 15% of M4 held back in the aggregator
     - 0 (6 M4 line-end markers at the top before the banks moved)
     - 56.06% / 56.09% / 77,585
   * - R30
     - eue_top_ar
     - the top's partition clock trim with the aggregator's measured offset (25.6 ps), top again from its floorplan, whole run with --record: PASS; boundary clock spread within 31.5 ps (was 48.5), the pending row removed
     - +115.3
     - 0
     - +10.2
     - 0
     - 0
     - 77,585
   * - R31
     - all nineteen
     - make release (release 1.5), PASS at fourteen, OPEN at the three low-power ones and the two metal-only ones; every own check passed; 4 h 24 min 20 s
     - as R21, R24, R26, R29 and R30
     - 0
     - as R21, R24, R26, R29 and R30
     - 0
     - 0
     - as R21, R24, R26, R29 and R30
   * - R32
     - all nineteen, the seven tops laid out again
     - whole runs in the development build after the mend of the APB crossing, PASS at fourteen, OPEN at the three low-power ones and the two metal-only ones; every own check passed after two fixes of the checks, but the boundary clock spread of the spare-cell and changed tops (50.5 ps); no release
     - partitions as R21, R24, R26 and R29; tops +133.4 (base, ECO, area recovery), +142.0 (900), 0 (low power), +167.7 (spare cells)
     - 0
     - partitions as before; tops +9.1, +11.2, +9.0, +9.5, +7.8
     - 0
     - 0
     - partitions as before; tops 79,615.9 (77,585.4 area recovery)
   * - R33
     - all nineteen, the spare-cell top laid out again with two clock trim offsets
     - release 1.6, one make release from a clean checkout of d564d5a: SIGNOFF PASS at the nine partitions without rows, FAIL at five tops on the mutant check alone (25 of 30 under the release bars), OPEN at the three low-power and two metal-only configurations; every own check passed, the spare-cell top's spread 31.4 ps; exit 2 after 5 h 50 min
     - partitions and tops as R32, but the spare-cell top +175.9
     - 0
     - as R32, but the spare-cell top +9.3
     - 0
     - 0
     - as R32
   * - R34
     - all nineteen, none laid out again
     - release 1.7, one make release from a clean checkout of b3857ca after a first start on 390d672 that the design check stopped: SIGNOFF OPEN at all nineteen configurations, on the testbench's clock-gate bind (read as reaching inside the design) and the earlier open items; tops 26 of 30 by the testbench alone; every own check and proof passed, run by hand on its build, since the release was stopped after 4 h 54 min of sign-off runs
     - as R33
     - 0
     - as R33
     - 0
     - 0
     - as R33
   * - R35
     - all nineteen, none laid out again
     - release 1.8, one make release from a clean checkout of 38052a3 with the testbench of release 1.6 again: SIGNOFF PASS at the nine partitions without rows, FAIL at five tops, the ECO top among them, on the mutant check alone (25 of 30 under the release bars), OPEN at the three low-power and two metal-only configurations; 30 recorded files equal; the own checks and proofs ran, their results lost with the log
     - as R33
     - 0
     - as R33
     - 0
     - 0
     - as R33
   * - R36
     - all nineteen, none laid out again
     - make release of 5809206, whose four-state run also reads the registers, stopped before its end: eighteen sign-off runs ended with R35's verdicts and figures, eue_top_mo's run and the later steps did not end; the four-state run of the final netlists passed on all seven builds, run by hand
     - as R33
     - 0
     - as R33
     - 0
     - 0
     - as R33

Areas of R01 and R05 are cell and macro area; the others give the die area
or the utilization of the core. R08's figures are the sign-off command's, after
its own extraction, as are R09's and those of later whole runs; the others are the flow's.
