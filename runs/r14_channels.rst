R14 and R14B: wider channels in the bank row
============================================

Cause
-----

R10's last setup miss and most of its slew pins sit on nets that the router took round the bank
row, the band of four 2 KB macros between the correlator band (south) and the solver and coarse
search (north). The macros obstruct met1 to met4 and met5 runs east and west, so a net that
crosses the row north to south has three 55 um channels and the row's two ends (115 um each).
R10's congestion map (runs/r10_congestion.png) shows the three channels 80 to 90% full.
scripts/band_crossings.py (pins from scripts/band_crossings.tcl, routed wires from the DEF)
counts on R10's final database:

* 326 nets with pins on both sides of the row, 102 of them routed more than 1.6 times the
  half-perimeter of their pins (3 of them clock root nets of row 5), 383 mm of wire for 267 mm of
  half-perimeter; the longest detours add 2.3 mm (``u_regs/net12774``: 2,866 um of wire for
  548 um; ``u_solver/net10864`` into ``centred_held[73]``: 2,065 um for 540 um).
* By the mean x of their pins, 80% of the crossing nets lie between x = 1.1 and 2.5 mm
  (the solver's sums and centred values, the registers' reads), and 49 at the east end
  (results); the west end carries almost none.

The ends of the row were wide and idle, the channels where the nets cross were full.

Change
------

``bank_channel`` in flow/settings.tcl from 55 to 100 um (R14): the row grows from 2,897 to
3,032 um and stays centred, so each end keeps 48 um. The total width open to crossing nets
stays about the same (about 355 um less halos); it moves from the row's ends to the channels.
The outline, the other rows, the pins and every later stage are unchanged; the stages from the
macro placement on were run again (flow of main at 3101a41 with that one setting; the stages up
to the floorplan came from R10's build folder by their input hashes).

R14B, beside it, took the channels as 55, 140 and 100 um from the west, weighted by the same
count (a list of gaps in flow/macros.tcl's ``place_row``; not kept): it routed, but the second
repair round stopped on ``[ERROR DRT-1231] Pin u_capture/bb_en[2]$_DFF_PN0_/RESET_B does not
have access point`` (flow/fix.tcl, a pin on a net that the round did not touch) and was not
signed. It was stopped there; R14 was signed.

Figures
-------

Sign-off command on the final database unless a row names another source; ss_100C_1v60.

=======================================  ====================  ====================  ====================
figure                                   R10 (55 um)           R14 (100 um)          R14B (55/140/100)
=======================================  ====================  ====================  ====================
crossing nets at placement               387                   427                   429
placement HPWL (flow)                    3.449 m               3.467 m               3.469 m
global-route wirelength                  6,250 mm              6,116 mm              6,125 mm
setup at global route, before repair     -0.97 ns              -0.78 ns              -0.59 ns
  (flow's estimate)
its slew and capacitance violations      201 and 21            106 and 24            104 and 23
setup after the global-route repair      +0.12 ns              +0.01 ns (1           +0.14 ns
  (margin 0.3 ns)                                              endpoint below 0.29)
setup at detailed route (flow's          -0.96 ns, 98          -1.16 ns, 174         -0.62 ns, 289
  extraction)                            endpoints             endpoints             endpoints
crossing nets, final (R14B: detailed     326                   412                   422
  route)
routed over 1.6 x half-perimeter         102 (3 clock)         143 (0 clock)         117 (0 clock)
longest detour (wire less                2,318 um              998 um                1,279 um
  half-perimeter)
setup, sign-off                          -0.020 ns, 1          **+0.133 ns**         not signed
                                         endpoint
hold, sign-off, every corner             +0.103 ns             +0.101 ns             not signed
slew over 1 ns (ss)                      149 pins              33 pins               not signed
capacitance over the limit (ss)          5 SRAM data-out       5 SRAM data-out       not signed
                                         pins, 30.13 fF        pins, 36.36 fF
clock-pin slew at tt (150 ps)            met                   1 pin, 169.5 ps       not signed
insertion, own script (mean, worst,      2.859, 3.504 ns,      2.769, 3.211 ns,      not run
  misses)                                2,585                 829
port registers from the mean, own        0.499 ns              0.322 ns              not run
  script
port registers from the mean, sign-off    0.473 ns, 0 of 175    0.308 ns, 0 of 175    not signed
=======================================  ====================  ====================  ====================

The wider channels let the placer put more nets across the row (427 against 387), so more of them
bend; but the long detours are gone: no crossing net adds more than 1 mm, and the clock root nets
of row 5 now run straight north through the middle channel (runs/r14_layout.png), where R10 sent
them west to the channel at x = 850 um. Setup passes at sign-off with 0.133 ns, the slew pins fall
from 149 to 33, and the tree's worst insertion falls by 0.29 ns. The congestion map
(runs/r14_congestion.png) shows the two middle channels still 70 to 80% full and the west channel
lightly used.

What R14 leaves open, from its sign-off run:

* One clock pin over the 150 ps slew bar at tt_025C_1v80: ``u_ring_node/ring_out_data[0]``
  (169.5 ps), which the ``ring_clk`` tree builder hung on the branch net
  ``clknet_1_1__leaf_ring_clk`` beside six leaf buffers. R10 passed it.
* 33 slew pins at ss (worst 1.556 ns on a multiplier tree net in ``u_correlator`` with the diode
  ``ANTENNA_2978``).
* 5 SRAM data-out pins over their 27.56 fF limit (``u_bb0o/u_sram/dout1[3]`` 36.36 fF): their nets
  run along the macro's south edge to a buffer; no buffer stands at the pin.
* Insertion, by the project's script: 3.211 ns against 3.0 ns.

Own checks on R14: the floorplan check passes, the scan shift passes on all eight chains (857,
835, 840, 843, 873, 833, 830 and 264 flops).

Next
----

Most crossing nets are the solver's: its front end (the pick of S and T, the shift, the
``u_centre`` adders and the 240 ``centred_held`` registers) takes 480 sum bits from the
correlator, and the placer splits it across the row. Placed whole south of the row, the front end
would send about 64 bits north (the two lanes' 24-bit normalized values, the exponent and the
redundant sign bits) in place of the 160 to 180 solver nets that cross now.
