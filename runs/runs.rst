Runs
====

Timing is at ss_100C_1v60 with 0.4 ns setup uncertainty and 5% derates (10% on the SRAMs). At
placement the clocks are ideal and parasitics are estimated from placement. The SRAM figures rest on
their typical-only timing views and are estimates.

====  ============  =========  ==========  ==========  =========  ========  =========  ========  ==============
run   RTL           stage      WNS (ns)    TNS (ns)    hold (ns)  overflow  DRC        cells     cell area (um2)
====  ============  =========  ==========  ==========  =========  ========  =========  ========  ==============
P1    2686b8e       placed     -5.03       -44.6       not run    1,043     not run    129,385   734,000
P2    42b12fe       placed     -5.45       -464        not run    0         not run    75,176    613,386
P3    f0755db       placed     -2.14       -435        not run    0         not run    75,251    614,000
P4    6aa48d0       placed     -0.91       -20.9       not run    0         not run    75,775    626,018
P5    480627a       placed     -0.36       -4.53       not run    not run   not run    75,775    625,897
T1    f0755db       groute     -1.71       -384        -0.35      0         not run    75,251    614,000
R1    c029c96       GDS        -0.280      -3.16       met        0         0          87,373    729,234
R2    c029c96       ECO, GDS   -0.191      -0.79       +0.081     0         0          not run   736,086
R3    c029c96       ECO, GDS   -1.41       -3.78       +0.034     0         4 shorts   not run   736,890
E1    d15317b       ECO, GDS   -0.187      not run     not run    not run   not run    not run   not run
R4    1ecd44b       ECO, GDS   -0.083      -0.28       +0.082     0         0          not run   740,994
R4F   1ecd44b       fix, GDS   -0.024      -0.09       +0.101     0         0          not run   741,340
E2    1ecd44b       ECO 1      -4.46       -25.95      not run    0         0          not run   741,889
E3    1ecd44b       ECO 1      -0.084      -0.29       not run    0         not run    not run   not run
R5    1ecd44b       fix, GDS   -0.024      -0.09       +0.101     0         0          not run   741,340
E4    1ecd44b       ECO, GDS   -6.886      -7.34       +0.094     0         5 nwell    not run   742,240
R6    e5892ef       ECO stage  stopped     stopped     stopped    0         stopped    not run   not run
R7    5697d1d       fix, GDS   -0.248      -1.879      +0.095     0         0          not run   752,150
E5    5697d1d       ECO, GDS   -0.311      -2.632      +0.096     0         0          not run   753,250
R8    28a9675       groute     stopped     stopped     +0.10      0         stopped    not run   not run
R7S   c4749df       sign-off   +0.027      0           +0.100     0         not run    not run   not run
R9    2cdaf2b       sign-off   stopped     stopped     not run    0         8 router   not run   not run
R9R   2cdaf2b       sign-off   stopped     stopped     not run    0         8 router   not run   not run
R9P   see record    sign-off   -0.146      -0.511      +0.101     0         0 router   not run   not run
R9Q   2af3ac5       sign-off   -0.769      -2.185      +0.101     0         0 router   not run   not run
R9S   see record    sign-off   -0.249      -0.666      +0.101     0         0 router   not run   not run
R9T   e084a1a       sign-off   -0.185      -0.420      +0.101     0         0 router   not run   not run
R9U   e084a1a       round 2    -0.047      -0.047      +0.100     0         0 router   not run   not run
R10   e084a1a       GDS        -0.020      -0.020      +0.103     0         0          not run   749,100
E6    e084a1a       ECO, GDS   -0.282      -0.386      +0.094     0         0          not run   750,260
R11   22a3645       GDS        not valid   not valid   not valid  0         not run    not run   not run
R11C  see record    GDS        not valid   not valid   not valid  0         not run    not run   not run
R12   59a0138       round 2    -2.00       -83.8       +0.10      0         not run    not run   not run
R13   542a1d3       round 2    -2.29       -48.0       +0.09      0         not run    not run   not run
R13C  see record    round 2    -2.19       -43.4       -0.08      0         not run    not run   not run
E6P   see record    ECO round  -0.09       -0.10       +0.09      0         not run    not run   not run
E7    3101a41       ECO, GDS   -0.065      -0.065      +0.098     0         0          not run   750,400
R14   8feeaad       GDS        +0.133      0           +0.101     0         0          not run   744,050
R14B  see record    droute     -0.62       -36.2       not run    0         stopped    not run   not run
E8    964a073       ECO, GDS   +0.105      0           +0.094     0         0          not run   745,480
R15   9ff1964       GDS        +0.137      0           +0.099     0         0          not run   744,393
R16   1d8411a       GDS        +0.132      0           +0.101     0         0          not run   744,625
E9    1d8411a       ECO, GDS   +0.059      0           +0.096     0         0          not run   746,099
T2    see record    droute     not run     not run     not run    0         0 router   not run   not run
R17   d644d0c       GDS        +0.132      0           +0.101     0         0          not run   744,625
R18   b510975       GDS        +0.132      0           +0.101     0         0          not run   744,625
E10   b510975       ECO, GDS   +0.059      0           +0.096     0         0          not run   746,099
====  ============  =========  ==========  ==========  =========  ========  =========  ========  ==============

Records: :doc:`p1_place_no_adder_map`, :doc:`p2_place_adder_map`, :doc:`p3_place`, :doc:`p4_place`, :doc:`p5_place`, :doc:`t1_clock_tree_trial` (T1: trial tree, insertion 4.60 ns at global route),
:doc:`r1_first_full_pass` (R1: the whole block to GDS and the sign-off command in full), :doc:`r2_clock_stages` and :doc:`r2_setup_paths` (R2 analysed), :doc:`r3_clock_trials` (tree variants at global route), :doc:`r3_pin_buffers` (R3: SRAM pin buffers and ties, smaller ring leaves),
:doc:`r2_eco_stages` (E1: the ECO revision's two stages on R2's database, equivalent to the patched
RTL; WNS at ss_100C_1v60 after the rounding stage), :doc:`r2_scan_shift` (the scan shift simulation's misses on
chains 3 and 4 of R2 and E1, a zero-delay race behind the clock tree's delay cells),
:doc:`r4_rebuild` (R4: full rebuild from the changed RTL, diodes before the ECO stage's repair; R4F: a second repair
round on R4's finished database), :doc:`r4_eco_stages` (E2: the ECO stages on R4; the rounding
stage is not equivalent, the overflow stage was stopped), :doc:`r5_rebuild` (R5: the first
``make signoff`` from a clean checkout, with the second repair round in the chain),
:doc:`r5_clock_trials` (tree variants on R5's placement at global route), :doc:`r5_eco_stages`
(E4: both ECO stages on R5 and the ECO revision's sign-off), :doc:`r6_repair_trials` (second
round and local repair trials on R5's databases), :doc:`r7_rebuild` (R6: stopped in the ECO
stage on DRT-0352; R7: ``make signoff`` with the tree of eight registers a gate; E5: the ECO
stages on R7 inside it),
:doc:`r6_ndr_trial` (a wide-wire rule on the clock root and row nets, stopped by the router in the
second repair round), :doc:`r8_window_fence` (R8: the memory window read fenced above u_der1;
stopped in the global-route stage's antenna repair on GRT-0183), :doc:`r9_rebuild` (R7S: the
sign-off round on a copy of R7's final database, signed for slack, clocks and electrical; R9:
port buffers, margins and the sign-off round on R7's placement, stopped with 8 router
violations in the sign-off round after sizing to -0.34 ns by the flow's estimate, not signed). :doc:`r10_rebuild` (R10: ``make signoff`` from a clean checkout with the budgets read after the
parasitics and two sign-off rounds; setup -0.020 ns, clocks pass), :doc:`r9q_polish_trials` (R9R to R9U: the sign-off round
again on R9's second-round database; the cause of R9's stop, the port budgets read before the
parasitics, repeaters in the round, and two rounds of sizing alone; signed for slack, clocks and
electrical only), :doc:`r13_rebuild` (R11 to R13: repeaters on the routed wires in the
second repair round, withdrawn; R11C and R13C: the same with clock repeaters; E6: the ECO
stages on R10 signed; E6P and E7: the ECO sign-off round), :doc:`r14_channels` (R14: bank channels of 100 um, setup met at
sign-off; R14B: channels of 55, 140 and 100 um, stopped in the second repair round on DRT-1231), :doc:`r15_electrical` (R15 and R16: the electrical round in
the second sign-off round, the sign-off command passes R16; E8 and E9: the ECO stages on R14 and R16), :doc:`t2_side_trunks` (T2: side trunks
for the clk tree, judged at global route and taken to detailed route), :doc:`r17_clean_checkout` (R17: ``make signoff`` from a
clean checkout, equal to R16 stage for stage), :doc:`r18_clean_rebuild` (R18 and E10: both revisions rebuilt
from a clean checkout and passed by the sign-off command on a new machine, resumed once from the saved stages, equal to R16
and E9; the SRAM paths' slack).

R12, R13 and R13C read their WNS and TNS in the flow's own extraction of the second repair
round's database (the first sign-off round's input), and E6P in the ECO sign-off round's own
timing after its sizing; E6 and E7 are the sign-off command's. R14B reads its WNS and TNS in the flow's own
extraction at detailed route; R14's, R15's, R16's, R17's, R18's, E8's, E9's and E10's are the sign-off command's. R1's figures are the sign-off command's, from extracted parasitics; its cell count and area are at
global route and include the clock tree and the repair buffers, not the taps. R2 is R1 after the
ECO stage (flow at 8e7ed32), signed in full with ``--record`` (runs/r2_signoff/summary.txt). R3
starts from R1's stitched placement with the flow of 74b87c0; its sign-off figures are in its
record. R4 is built in one go from synthesis with the flow of 1ecd44b and signed in full with
``--record`` (runs/r4_signoff/summary.txt). R5 is built and signed by ``make signoff`` from a
clean checkout of 1c8a2f6 and signed again with ``--record`` (runs/r5_signoff/summary.txt,
runs/signoff.csv). R7 is built by ``make signoff`` from a clean checkout, restarted once at the
tree stage (runs/r7_rebuild.rst). Pictures: runs/r16_layout.png (R16's global route is R14's, so runs/r14_congestion.png stands for it), runs/r14_layout.png, runs/r14_congestion.png, runs/r10_layout.png, runs/r10_congestion.png, runs/r7_layout.png, runs/r7_congestion.png, runs/r5_layout.png, runs/r5_congestion.png, runs/r4_layout.png, runs/r4_congestion.png,
runs/r2_layout.png, runs/r2_congestion.png, runs/r3_layout.png,
runs/r3_congestion.png (flow/image.py).
