R8: a fence for the memory window read
======================================

R7's worst setup path at ss_100C_1v60 (-0.248 ns, runs/r7_rebuild.rst) is the ring's memory
window read of the replica macros. u_rep, u_der1 and u_der2 launch ``dout0`` on the falling edge
of ``clk`` and u_regs takes the word into ``acc_rdata`` at the next rising edge, so the read has
half a period (6.67 ns less 0.4 ns of uncertainty and about 1 ns of the scan flop's setup). In R7
the path ran from u_rep in the south-west (x 350 um) east to x 1,373 um on five wire repeaters,
through the select gates at x 1,779 um, then 1.2 mm north to the capture register at
(2,100, 1,743) um, beside the ring bridge that reads ``acc_rdata``. Of its 6.5 ns from the macro's
clock pin, about 4 ns are wire and repeaters.

Change (commit 28a9675)
-----------------------

flow/place.tcl collected the fan-out of the three ``dout0`` buses inside u_regs, breadth first,
down to the registers: 224 cells, among them the 32 ``acc_rdata`` registers. They were held in a
fence of 300 x 40 um just above u_der1, the middle macro, one column per bit. The capture
register's other inputs (settings registers, ``ref_hold``, the step registers) and its load
(``u_ring_bridge/rsp_rdata``) are full-period paths. The same commit added one buffer at every
data input port (flow/repair.tcl, ``buffer_ports``) and a setup margin of 0.3 ns in the repair of
the tree, global-route and ECO stages (0.2 ns in the second round on the routed database), since
R7 lost 1.0 ns from the tree stage to global route and 0.2 to 0.3 ns from the flow's last figure
to sign-off.

First attempt: the fence given to the global placer as a region. The placer counts every partial
blockage as fixed area inside each region, wherever the blockage lies: with the correlator band's
40% blockage (1.05 mm2 of dummy area) it found no free area in the 0.012 mm2 fence (GPL-0302) and
diverged at its first iteration (GPL-0304). Second attempt, the run R8: the fence's cells held
fixed at their columns while the placer placed the rest, and the fence (a region with its group)
kept them in legalization.

R8 (commit 28a9675, stages to the floorplan's power grid kept from R7 by their input hashes)
-------------------------------------------------------------------------------------------------

=========================================  ===================  ===================
figure (flow's own estimates)              R7                   R8
=========================================  ===================  ===================
placement HPWL                             3.592 m              3.693 m (+2.8%)
input port buffers                         none                 45
setup after the tree stage's repair        +0.021 ns            +0.159 ns (margin 0.3)
global route wirelength                    6,246 mm             6,677 mm (+6.9%)
global route extra iterations              12                   37
setup at global route before repair        -1.10 ns             -0.96 ns
global-route stage                         about 6 min          about 56 min, then stopped
=========================================  ===================  ===================

The placer pulled more than the fence: the 10th percentile of u_ring_node's cells moved from
y 1,781 um to 587 um, u_ring_bridge's from 1,751 to 546 um, and the median of u_solver, u_refine
and u_result 180 to 370 um west. The global route closed with no overflow, but only after 37
extra iterations, and every repeater that the electrical repair then put on the incremental route
started the router's congestion iterations again (a stack taken at 50 minutes:
``RepairDesign::makeRepeater`` -> ``EstimateParasitics::ensureWireParasitic`` ->
``GlobalRouter::updateDirtyRoutes`` -> ``FastRouteCore::run``). Setup and hold repair finished
(hold +0.10 ns), and the antenna repair found 1,969 violations (R7: 1,779), put 1,890 jumpers on
1,521 nets and 3,239 diodes (R7: 2,187), and stopped::

  [ERROR GRT-0183] Net u_solver/net13480: heap underflow during 3D maze routing.
  Error: groute.tcl, 50 GRT-0183

Trial after global placement (flow of 89a1e73, fence script not committed)
-------------------------------------------------------------------------

The third attempt kept R7's global placement and moved the read's cells into the same fence
afterwards (337 cells on R7's placement, which holds the placer's own repair buffers on those
nets), for the legalizer to keep them there; the repair, tree, post-tree and global-route stages
then ran as in the flow. Judged at global route, against R9 (89a1e73 on R7's placement without
the fence), with the placement estimate and propagated clocks at ss_100C_1v60:

=========================================  ===================  ===================
figure                                     fence after placing  R9, no fence
=========================================  ===================  ===================
global route wirelength                    6,828 mm             about 6,250 mm
global route extra iterations              18                   12
worst acc_rdata setup, estimate            +0.43 ns             +0.55 ns
its data arrival / required                13.12 / 13.55 ns     13.74 / 14.29 ns
=========================================  ===================  ===================

The read arrives 0.6 ns earlier in the fence, but the fence's clock arrives 0.74 ns earlier too:
the capture register in the north-east had the later clock, which gave this half-period path
0.95 ns in R7. A fence near the macros gains nothing on this path without a later clock there.

Verdict: the fence is taken out again (89a1e73); the port buffers and the margins stay and go
into R9 on R7's placement. The flow's own extraction of R7's final database reads the path at
-0.248 ns, as the sign-off does; the second repair round had read +0.04 ns before its local
stage put three more repeaters on it (wire22760 on the macro's output, wire22726 and wire22725,
the last driving 381 fF; none of them is in the finished database that the round starts from),
which is the cause that the sign-off round of the next flow addresses.
