R17: make signoff from a clean checkout
=======================================

R17 is ``make signoff`` (scripts/signoff_all.sh) on a fresh clone of d644d0c with an empty build
folder, so every stage from synthesis on was built by the flow itself, with no result carried
over. The flow is that of R16 (1d8411a); the commits after it change records, documents and
sign-off lists only. OpenROAD ran at 4 threads and the detailed router at 8, as flow/settings.tcl
pins them.

Base revision
-------------

The chain reached the GDS in 4 h 36 min (16,538 s), beside two routing trials (runs/t2_side_trunks.rst)
and the landing checks on the same machine:

=================================  ============
stage                              wall time
=================================  ============
synthesis to power grid            2 min
global placement (8_place)         30 min
stitch, repair, tree, post-tree    5 min
global route                       7 min
detailed route                     89 min
ECO stage (15_eco)                 49 min
second repair round (16_fix)       41 min
first sign-off round               16 min
second sign-off round              34 min
=================================  ============

Every stage database is byte for byte equal to R16's (sha256 of ``1_synth.odb``, ``2_scan.odb``,
``8_place.odb``, ``10_repair.odb``, ``11_cts.odb``, ``12_post_cts.odb``, ``13_groute.odb``,
``14_droute.odb``, ``15_eco.odb``, ``15_finish.odb``, ``16_fix.odb``, ``17_polish.odb``,
``final.odb``, ``final.v`` and ``final.def``). The SPEF files and the GDS differ only in the date
that each carries in its header. So the flow repeats exactly from the committed files at the
pinned thread counts, and R16's figures, its record and E9 on it stand for a clean build.

The base sign-off in the same run, ``signoff run signoff/bre.toml -j 6`` on the rebuilt folder,
gives **SIGNOFF PASS bre: 30 passed** (not applicable: frozen, rebuilt, levels, faults;
runs/r17_signoff/summary.txt). Its figures are R16's: setup +0.132 ns at ss_100C_1v60, hold
+0.101 ns, cell area 744,625 um2 (report.json), power 129.43 mW, DRC and LVS clean on the rebuilt GDS::

  figures: ... cell_area_um2=7.4463e+05 wire_length_um=4.8092e+06 power_mw=129.43
  period_ns=13.333 setup_slack_ns=0.13225 hold_slack_ns=0.1006 timed_endpoints=33028
  SIGNOFF PASS bre: 30 passed; not applicable: frozen, rebuilt, levels, faults

Own checks of the base in the same run: the floorplan check passes (core 3,128.0 x 2,233.1 um,
aspect 1.401, 44.04% at the floorplan and 44.78% placed) the four-state simulation passes, and the scan shift passes on all eight chains. The insertion
check fails as on R16, the one miss that stands (signoff/pending)::

  corner         flop_min flop_mean flop_max macro_max port_dev   pins
  ss_100C_1v60      1.408    2.767    3.205    2.510    0.323   5947
  tt_025C_1v80      0.806    1.540    1.770    1.400    0.193   5947
  ff_n40C_1v95      0.542    1.006    1.148    0.913    0.115   5947
  limit 3.000 ns, 175 port registers within 0.5 ns of the mean
  FAIL: 802 misses

ECO revision
------------

The ECO bench was patched in and the rounding stage ran on the rebuilt base. Its database
(``eco/1_rounding.odb``) is byte for byte equal to E9's; the patched netlists differ from E9's
only in the file paths of their ``src`` attributes. The overflow stage was running when this
record was written. The overflow stage, the ECO sign-off round, the two ECO sign-offs, the ECO
revision's own checks and the views of both revisions are not yet part of R17. They resume from the saved stages, which the
flow reuses by input hash, with the scheduling of 8178ffc: the rounding stage's sign-off beside
the overflow stage, and the views after both sign-offs. Since the base is equal to R16, the
stages are expected to repeat E9, and the ECO's frozen lists, printed from E9's logs, to hold.
