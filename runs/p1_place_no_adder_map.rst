P1: first placement, no adder map
=================================

The first placement of the whole design, from RTL at commit 2686b8e, with the synthesis settings
first chosen for the slow corner: ``ABC_AREA = 1``, ``SYNTH_ARGS = -noabc`` and an empty
``ADDER_MAP_FILE``.

Synthesis gave 129,385 cells (0.734 mm2 after scan replacement), about 3.4 times the plan's
38,000. The correlator alone had 70,673. ABC's area script decomposes the carry-save rows of the
multipliers, which the RTL writes as explicit XOR and majority logic, into NAND2 networks.

Global placement took 50 minutes on 4 threads. The report's global route ended with overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1           1203990        398801           33.12%             3 /  1 / 187
    met2           1017632        264903           26.03%             1 /  3 / 481
    Total          3574436        847673           23.71%             8 /  6 / 1043

Timing at ss_100C_1v60 with ideal clocks::

    ring_out_data[7] (output)              -2.67    2.37   -5.03 (VIOLATED)

The worst path runs from the core's held ring response (``u_ring_bridge/rsp_rdata``) through
logic to ``ring_out_data``. Its bound is one core period less the 16 ns output budget, which no
logic meets. The clk group missed by 0.19 ns in the solver's centring step.

What followed:

* The stock adder map goes back into synthesis (run P2).
* The ring node registers its output (commit 3bb9acf).
