R18 and E10: both revisions rebuilt from a clean checkout on a new machine
==========================================================================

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
second sign-off round              42 min        34 min
=================================  ============  ============

The tree stage cloned the clock gates into 1,232 clones (the correlator's enable net drives 618 of
them) and placed 51 delay cells in front of early port registers in five rounds; the detailed route
ended with 0 router violations.

``final.odb`` was written at 20:20, 5 h 40 min after the start, about 20% slower than R17 stage for
stage. The run was then stopped, with the GDS streamed and the base's sign-off running.

Sign-off and the ECO revision
-----------------------------

The run was resumed with ``make signoff`` in a fresh clone at eeae469 on R18's build folder, on
cores 7 to 14. The flow's inputs are those of b510975: the commits between add the ``sram-slack``
target and its script, documents and records. Every base stage was taken from the build folder by
its input hash (the GDS step took 7 s); the rest was built anew: the base's sign-off and own checks,
both ECO stages, their sign-offs, the ECO revision's own checks and the views. The resumed chain
took 3 h 25 min: the rounding stage 29 min, the overflow stage with the ECO sign-off round 100 min,
the ECO sign-off 56 min. Its closing summary is runs/r18_signoff/chain_summary.txt: 15 passed, 2
failed, the two failures being the clock insertion check of each revision, the open target of
signoff/pending.

===============================  ===========================================  ============================
check                            R18 (E10 for the ECO revision)               R16, E9
===============================  ===========================================  ============================
base sign-off                    SIGNOFF PASS bre: 30 passed                  SIGNOFF PASS bre: 29 passed
                                                                              (with ``--record``)
base setup, hold                 +0.13225 ns, +0.1006 ns                      the same
base cell area, wire, power      7.4463e5 um2, 4.8092e6 um, 129.43 mW         the same
rounding stage                   SIGNOFF PARTIAL, 23 passed, 85 instances     the same, setup +0.11165 ns
ECO sign-off                     SIGNOFF PASS bre-eco: 31 passed              30 passed (with ``--record``)
ECO setup, hold                  +0.058554 ns, +0.096398 ns, 154 instances    the same
clock insertion, base and ECO    3.205 ns and 3.205 ns, 802 and 816 pins      the same
                                 over 3.0 ns (own check, FAIL)
delay split (ECO)                +6.871 ns before, +4.543 ns after rounding   the same
scan shift, four-state, views    pass on both revisions                       pass
===============================  ===========================================  ============================

Every figure line of the three sign-off runs equals R16's and E9's (runs/r16_signoff,
runs/e9_signoff); only the count differs where the sign-off command ran on R16 and E9 with
``--record``. The ECO frozen lists printed from E9's stage logs hold on E10, so the clean rebuild
sweeps the same cells. The sign-off outputs are in runs/r18_signoff/ (summary.txt,
rounding_summary.txt, eco_summary.txt).

At ef9abd7, on the same build folder, ``signoff run --release`` gives SIGNOFF PASS bre: 30 passed on
R18 and SIGNOFF PASS bre-eco: 31 passed on E10 (release_summary.txt and eco_release_summary.txt),
with the same figures. This build is release v1.0. With the clock insertion check failing on both,
neither revision is signed off.

SRAM paths
----------

The kit's SRAM Liberty is typical only, so every path that starts or ends at one of the nine
macros is an estimate: the macro's arcs are the typical ones with the 10% derate of
constraints/bre.sdc, the cells and wires are at ss_100C_1v60. ``make sram-slack`` (new,
scripts/sram_slack.tcl) reports those paths on its own extraction of the stage, with the kit's
calibre-derived maximum RC, as the flow's extraction does::

  sram func ss_100C_1v60 setup from_SRAM: worst +0.3061 ns, u_rep/u_sram/dout0[28] to u_regs/acc_rdata[28]$_DFFE_PP_/D; 344 endpoints, 0 negative
  sram func ss_100C_1v60 setup to_SRAM: worst +3.8452 ns, u_regs/mem_en[1]$_DFF_PN0_/Q to u_rep/u_sram/addr0[7]; 428 endpoints, 0 negative
  sram func ss_100C_1v60 hold from_SRAM: worst +5.8266 ns, u_der1/u_sram/dout1[1] to u_correlator/replica_far_q[33]$_DFF_P_/D; 344 endpoints, 0 negative
  sram func ss_100C_1v60 hold to_SRAM: worst +0.8538 ns, u_coarse/u_sequencer/fftw_addr0[1]$_DFF_P_/Q to u_fftw/u_sram/addr0[1]; 428 endpoints, 0 negative
  sram shift ss_100C_1v60 setup from_SRAM: worst +13.6396 ns, u_rep/u_sram/dout0[28] to u_regs/acc_rdata[28]$_DFFE_PP_/D; 344 endpoints, 0 negative
  sram shift ss_100C_1v60 setup to_SRAM: worst +4.2749 ns, rst_n to u_bb0e/u_sram/csb0; 447 endpoints, 0 negative
  sram shift ss_100C_1v60 hold from_SRAM: worst +19.1601 ns, u_der1/u_sram/dout1[1] to u_correlator/replica_far_q[33]$_DFF_P_/D; 344 endpoints, 0 negative
  sram shift ss_100C_1v60 hold to_SRAM: worst +0.8538 ns, u_coarse/u_sequencer/fftw_addr0[1]$_DFF_P_/Q to u_fftw/u_sram/addr0[1]; 428 endpoints, 0 negative

So on R18 the worst path at an SRAM is the ring's memory window read from ``u_rep`` into the
register file, +0.306 ns at setup in func mode, and no SRAM path has negative slack in either mode
(the base's worst path overall, by the sign-off command, is +0.132 ns).

On the ECO revision (E10), ``make sram-slack STAGE=eco/final``::

  sram func ss_100C_1v60 setup from_SRAM: worst +0.2803 ns, u_rep/u_sram/dout0[28] to u_regs/acc_rdata[28]$_DFFE_PP_/D; 344 endpoints, 0 negative
  sram func ss_100C_1v60 setup to_SRAM: worst +3.8544 ns, u_regs/mem_en[1]$_DFF_PN0_/Q to u_rep/u_sram/addr0[7]; 428 endpoints, 0 negative
  sram func ss_100C_1v60 hold from_SRAM: worst +5.8266 ns, u_der1/u_sram/dout1[1] to u_correlator/replica_far_q[33]$_DFF_P_/D; 344 endpoints, 0 negative
  sram func ss_100C_1v60 hold to_SRAM: worst +0.8587 ns, u_coarse/u_sequencer/fftw_addr0[1]$_DFF_P_/Q to u_fftw/u_sram/addr0[1]; 428 endpoints, 0 negative
  sram shift ss_100C_1v60 setup from_SRAM: worst +13.6138 ns, u_rep/u_sram/dout0[28] to u_regs/acc_rdata[28]$_DFFE_PP_/D; 344 endpoints, 0 negative
  sram shift ss_100C_1v60 setup to_SRAM: worst +4.0128 ns, rst_n to u_bb0e/u_sram/csb0; 447 endpoints, 0 negative
  sram shift ss_100C_1v60 hold from_SRAM: worst +19.1601 ns, u_der1/u_sram/dout1[1] to u_correlator/replica_far_q[33]$_DFF_P_/D; 344 endpoints, 0 negative
  sram shift ss_100C_1v60 hold to_SRAM: worst +0.8587 ns, u_coarse/u_sequencer/fftw_addr0[1]$_DFF_P_/Q to u_fftw/u_sram/addr0[1]; 428 endpoints, 0 negative

The same path is the worst at setup, 0.026 ns tighter than in the base (+0.280 ns), and no SRAM
path of the ECO revision has negative slack in either mode.
