R2 scan shift simulation
========================

The scan shift simulation (``scripts/scansim.sh``) traces every chain of a database from its scan
input through the SCD pins and Q outputs, checks the traced lengths against the stitch log, writes
the netlist and shifts a flush pattern and a random pattern through all eight chains in Icarus.
On run R2's final database it failed on chains 3 and 4, with the scripts at 1ecd44b::

    SCAN FAIL chain 3: 834 flops expected, first known output after 832, 1244 of 1668 bits wrong
    SCAN FAIL chain 4: 867 flops expected, first known output after 865, 1308 of 1734 bits wrong

The traced lengths matched the stitch log (834 and 867 flops), so no flop was lost or added after
stitching. Each chain lost two shift cycles, which means that at two links a bit passed through
two flops on one clock edge.

Diagnosis
---------

We added a monitor to the testbench for this diagnosis (it is not kept) that sampled every flop
of chains 2, 3 and 4 1 ns before and 1 ns after each rising edge and compared each flop with its
predecessor. Four links failed, on 852 (chain 3) and 884 (chain 4) of 2,600 edges each, and no
other link of the three chains failed:

=====  ========  =========================================  ===========================  ==========
chain  position  capturing flop                             clock branch                 hold at ff
=====  ========  =========================================  ===========================  ==========
3      278       u_correlator/g_replica[1].u_mult_re/       u_cell_c242, 2 delay cells   +0.132 ns
                 pair_1_q[29]
3      365       u_capture/open_stamp[42]                   clk_leaf4_2_1, 1 delay cell  +0.283 ns
4      2         u_correlator/replica_far_q[65]             u_cell_c248, 3 delay cells   +0.368 ns
4      16        u_correlator/replica_far_q[78]             u_cell_c306, 3 delay cells   +0.354 ns
=====  ========  =========================================  ===========================  ==========

Each capturing flop sits on a branch where the clock tree stage (``flow/cts.tcl``) put
``clkbuf_2`` delay cells ahead of a clock gate or leaf buffer, to bring port registers within
0.5 ns of the mean clock arrival. Its predecessor in the chain is on an ordinary branch. At zero
delay the clock reaches the later branch some events after the earlier one, and whether the
earlier flop's new Q is seen first depends on the simulator's event order. Ten links in R2 enter a
delayed branch from a shallower one (seven in chain 3, two in chain 4, one in chain 0), and four
of them lost the race. The placed database has no clock tree, so the landing check never met this.

The silicon has no such race. The hold column is from OpenSTA in shift mode
(``constraints/shift.sdc`` and ``constraints/bre.sdc``, 5% derates and 50 ps hold uncertainty) at
ff_n40C_1v95 on R2's database. For the worst link the capture clock arrives 133 ps after the launch
clock and the launching flop's clock-to-Q is 244 ps::

    0.001    0.983 ^ u_correlator/g_replica[1].u_mult_re/pair_1_q[29]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
    0.050    1.033   clock uncertainty
   -0.070    0.963   library hold time
            -1.094   data arrival time
             0.132   slack (MET)

Fix
---

The simulation now compiles the cell models with ``UNIT_DELAY=#1``. The kit applies that delay only
in its flop and latch primitives, so every flop output changes 1 ns after its clock edge while the
clock tree, gates included, stays at zero delay. Every flop therefore samples before any flop
output moves, whatever the depth of its branch. The shift clock is 40 ns, so the 1 ns does not
reach the sampling of ``scan_out``. Hold in shift is left to the sign-off command, which times it
with extracted parasitics.

To see the fixed check fail, the SCD connections of two neighbours in chain 3
(``u_correlator/g_replica[1].u_mult_re/product[10]`` and ``product[8]``) were swapped in R2's
written netlist, so that one flop loads its own output and drops out of the chain. With R2's
traced chain lengths beside it::

    SCAN FAIL chain 3: 834 flops expected, first known output after 833, 852 of 1668 bits wrong
    SCAN FAIL: build/scansim_bad/bre.v (213 s)

Results
-------

All figures are from ``scripts/scansim.sh`` at seed 1 (the ECO database with
``SCANSIM_RECORD`` set to its chain log, as ``make eco-scansim`` does).

===================================  ===============  ===============  =========================
database                             before the fix   after the fix    chains failing before
===================================  ===============  ===============  =========================
R2 final                             6 of 8 pass      8 of 8 pass      3 (832), 4 (865)
E1 (R2 after both ECO stages)        6 of 8 pass      8 of 8 pass      3, 4
R2 netlist with two SCD links        not run          7 of 8 pass      chain 3 fails after the
swapped                                                                fix (833), as intended
===================================  ===============  ===============  =========================

The figures in parentheses are the shifts to the first known output. E1's figures before the fix
are from its own record.

Not checked
-----------

* The hold figures above use R2's slow-corner SPEF with the fast cell library, since only the
  slow SPEF was kept with the database. The sign-off command's own shift-mode hold (+0.081 ns worst
  on R2) remains the figure of record.
* The simulation was not run at other seeds, nor on R3.
* The reset check (``scripts/xsim.sh``) still compiles at zero delay. It shifts nothing, so the
  race above does not apply to it, but a clock-tree netlist was not examined for other races.
