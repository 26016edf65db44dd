R18: the base rebuilt from a clean checkout on a new machine
=============================================================

R18 is ``make signoff`` (scripts/signoff_all.sh) on a fresh clone with an empty build folder, on
a machine that held no earlier result (Debian 13.6, 15 cores, 47 GB). The clone was made at
ff9b28a and moved to b510975 during synthesis, before any stage that reads flow/cts.tcl ran; the
two differ only in a comment of flow/cts.tcl, so every stage was built from the flow files of
b510975. OpenROAD ran at 4 threads and the detailed router at 8, as flow/settings.tcl pins them,
on cores 7 to 14; a local ``.ci/run`` shared the machine for the first 42 minutes.

Base revision
-------------

=================================  ============  ============
stage                              R18           R17
=================================  ============  ============
synthesis to power grid            2 min         2 min
global placement (8_place)         37 min        30 min
stitch, repair, tree, post-tree    5 min         5 min
global route                       7 min         7 min
detailed route                     104 min       89 min
ECO stage (15_eco)                 62 min        49 min
second repair round (16_fix)       58 min        41 min
first sign-off round               22 min        16 min
second sign-off round              running       34 min
=================================  ============  ============

The tree stage cloned the clock gates into 1,232 clones (the correlator's enable net drives 618 of
them) and placed 51 delay cells in front of early port registers in five rounds; the detailed route
ended with 0 router violations.

The second sign-off round (``final``) was still running when this record was written, about 20%
slower than R17 stage for stage. R18 therefore has no final database, GDS or sign-off yet, and
its stage databases have not been compared with R16's, whose hashes are not committed.

SRAM paths
----------

The kit's SRAM Liberty is typical only, so every path that starts or ends at one of the nine
macros is an estimate: the macro's arcs are the typical ones with the 10% derate of
constraints/bre.sdc, the cells and wires are at ss_100C_1v60. ``make sram-slack`` (new,
scripts/sram_slack.tcl) reports those paths on its own extraction of the stage, with the kit's
calibre-derived maximum RC, as the flow's extraction does::

  not run at this commit: the stage it reads, final, was not yet built.

The ECO revision's SRAM paths (``make sram-slack STAGE=eco/final``) were not run either.
