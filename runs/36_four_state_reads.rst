R36 Release run with the four-state run's register reads, stopped before its end
=================================================================================

R36 is one ``make release`` of commit 5809206, whose four-state run also
reads the registers. The RTL, the testbench, the scripts and the layouts are
those of release 1.8. It was stopped before its end, so it is no release:
eighteen of its nineteen sign-off runs had ended, and its later steps had not
run. The four-state run of every build's final netlists ran by hand on its
build.

Change
------

Commit 5809206 changed only the project's four-state run and its make
targets. Its bench reads every readable address of the register map, the 16
slots of the tile window and one address of the weight window, once after the
resets and once after the pass, and fails if ``apb_prdata`` or
``apb_pslverr`` has an unknown bit (52 reads). ``make ci`` now runs the
four-state run of the top RTL with two bad inputs: the existing top with an
unknown control output, and a copy of the tile's pass control, made at build
time, without its assignment of ``stall_now``. With that line removed, a
two-state simulation reads ``STALL_CYCLES`` as 0, the value of every pass
that the testbench runs, so no test of ``make ci`` failed; in the four-state
run ``STALL_CYCLES`` reads all x from the end of the resets on, and the run
fails.

Before the release, on the development build: the RTL of the base, ECO,
low-power, spare-cell and metal-only revisions and the synthesized netlists
of the base revision passed the 52 reads with no unknown bit, and the copy
without the line failed on the read of 0x01C after the resets and after the
pass.

Release run
-----------

``make release SIGNOFF_PARALLEL=3 SIGNOFF_JOBS=5`` ran on a clean checkout of
commit 5809206, with an empty build folder and an empty home folder, from
21:34:14. It was stopped by hand at 01:55, to leave time to record it, while the sign-off run of ``eue_top_mo``,
started at 01:16:31, had not ended, and before the own checks, ``make
check-release`` and the proofs. Its sign-off runs took longer than R35's
(2 h 10 min 20 s for all nineteen): the last of the eighteen to end,
``eue_tile_mo``, ended at 01:16:25. The memory in use on the machine, sampled
every 10 s, peaked at 25,715 MiB at 00:12:26. A CI rehearsal (``.ci/run``) on a clean clone of the same
commit with an empty home folder ran beside it from 21:34 and passed in
25 min 3 s; its four-state steps passed the RTL and failed both bad inputs as
they must.

Every verdict, and every slack, IR, power and mutant figure, equals R35's at
the eighteen configurations whose runs ended (table in ``runs/35_release_1_8.rst``). Nine
partitions ended SIGNOFF PASS with the release bars: ``eue_tile``,
``eue_agg``, ``eue_tile_eco``, ``eue_tile_900``, ``eue_agg_900``,
``eue_tile_sp``, ``eue_agg_sp``, ``eue_tile_ar`` and ``eue_agg_ar``. The base,
ECO, 900 MHz, spare-cell and area-recovery tops ended SIGNOFF FAIL on the
mutant check alone, 25 of 30 caught by the testbench under the bar of 26,
with the survivors of R35. The low-power configurations ended SIGNOFF OPEN on
their setup goal (the top also on ``levels``), ``eue_tile_mo`` on the
``[frozen]`` M1 item of its ``tool:`` row (the same 184 VIA12 cuts, so the
row stays). ``eue_top_mo`` has no verdict in R36. Excerpts of each run are in
``runs/excerpts/*_R36.txt``.

Later steps
-----------

The release's own checks, ``make check-release``, the proofs and ``make
handoff`` did not run. By hand, on the release's build, the four-state run
of the final netlists (``scripts/check_fourstate.py netlist``, one thread
each) ran on the seven builds: the base levels; the ECO tile with the base
aggregator and top; the 900 MHz grade; the low-power implementation; the
spare-cell revision; the area recovery; and the changed tile with the
spare-cell aggregator and top. Each passed, with 36,106 clock edges checked
and no unknown control output, and 52 register reads with no unknown bit.
