Integration notes
=================

``bre`` is delivered as one flat hard block with its nine SRAM macros inside. These notes give what
the chip needs around it. The ports, record and registers are in :doc:`interface`.

Views
-----

``make views`` writes the hand-off views of both revisions into the run folder
(``build/flow`` by default): ``views/base/`` from ``final.odb`` and ``views/eco/`` from
``eco/final.odb``. Both folders hold the same file names, and ``scripts/check_views.sh`` checks them. Each view is written in an OpenROAD session of its own
with a single corner loaded, and each file is its own make target, so one view can be rebuilt
alone. The GDS is linked from ``final.gds`` (``make gds``) or ``eco/final.gds`` (``make eco``), and the
target stops if it is missing or older than its database.

=======  ======================  ===================================================  ================
view     file                    how it is made                                       corner
=======  ======================  ===================================================  ================
GDS      ``bre.gds``             the routed DEF streamed by KLayout, fill included    none
LEF      ``bre.lef``             ``write_abstract_lef -bloat_occupied_layers``        none
netlist  ``bre.v``               ``write_verilog`` without fill, tap and decap cells  none
SPEF     ``bre_<corner>.spef``   ``extract_parasitics`` with the kit's OpenRCX rules  each of three
Liberty  ``bre_<corner>.lib``    ``write_timing_model`` on that corner's SPEF         each of three
SDC      ``bre_<mode>.sdc``      ``write_sdc`` after each mode's constraints          ss_100C_1v60
=======  ======================  ===================================================  ================

The three corners are ss_100C_1v60 with maximum RC, tt_025C_1v80 with nominal RC and ff_n40C_1v95
with minimum RC. The SRAMs have a typical Liberty view only, and it is used at every corner.

* LEF. Every layer from li1 to met5 is obstructed over the whole block, so the chip routes
  nothing across it. Signal pins sit on met2 (north and south edges) and met3 (east and west
  edges). VPWR and VGND are met5 pins, one for each strap of the block's grid, and the chip joins
  them at the east and west ends as described under Power. The met4 straps lie under the
  obstruction and carry no pins.
* Netlist. It has no power pins. Gate-level simulation, equivalence and flat timing need none,
  and the chip connects VPWR and VGND through the LEF's pins. Fill, tap and decap cells are left
  out because they carry no signal. Antenna diodes stay in.
* SPEF. The rules derived from the kit's calibre decks are used, because its
  ``spef_extractor`` rules give about half the capacitance. The technology LEF gives the cut
  layers no resistance, so the kit's per-cut figures are set before extraction. Every net with a
  load is annotated. A net with a driver and no load has no wire and no entry.
* Liberty. The views are written in functional mode, so ``scan_en`` and ``test_mode`` carry no
  arcs. The constraints' port driving cells are left out in these sessions, since
  ``write_timing_model`` would count the clock port's driver into every arc and the chip's timer
  adds its own drivers. Derates are not part of the views, so the chip applies its own OCV. The
  clock pins carry the block's insertion delay as minimum and maximum clock tree path arcs.
* SDC. ``bre_func.sdc`` and ``bre_shift.sdc`` hold each mode's constraints as sign-off reads them,
  resolved against the routed tree at ss_100C_1v60, with port delays counted from a register near
  the mean clock arrival (``-reference_pin``). They are shipped resolved because the source
  constraints call helper procedures that only the sign-off environment provides. The lag differs
  at the other corners, so port hold at the fast corner is judged from the ff Liberty view.
* Liberty. VPWR and VGND appear as input pins without arcs or capacitance.

Clocks and resets
-----------------

* ``clk`` (75 MHz) enters at the south edge centre and ``ring_clk`` (25 MHz, asynchronous) at the
  north edge. Both revisions share one tree, since the ECO stages only join new flops to
  existing leaves.
* ``rst_n`` and ``ring_rst_n`` are asserted asynchronously and released inside the block. They must
  be asserted together at power-up, ``rst_n`` for at least 16 ``clk`` cycles and ``ring_rst_n`` for
  at least 8 ``ring_clk`` cycles, with both clocks running. They may be released in either order.
  What each clears is given in :doc:`interface` (Resets), for both revisions.
* ``scan_en`` and ``test_mode`` must be 0 in functional mode. In scan shift both are 1, both clocks
  run at 40 ns and the resets are held inactive.

The figures below are from run R16 (base, runs/r15_electrical.rst) and run E9 (both ECO stages
and the ECO sign-off round on R16's database), flow of 1d8411a: views written by ``make views``
with one corner loaded in each session (their content check passes on both revisions), and
``make insertion``. Earlier runs' clock figures at ss_100C_1v60 with the calibre-derived RC
(insertion mean, worst, port registers from the mean by the project's script, and by the
sign-off command): R5 2.780, 3.408 ns; R7 2.853, 3.449, 0.570 and 0.541 ns; R10 2.859, 3.504,
0.499 and 0.473 ns; E7 2.864, 3.534, 0.526 and 0.499 ns; R14 2.769, 3.211, 0.322 and 0.308 ns.

Clock tree arcs of the Liberty views (rise, ns, no derate):

==============  ============  ============  ============  ============
corner          clk R16       clk E9        ring_clk R16  ring_clk E9
==============  ============  ============  ============  ============
ss_100C_1v60    1.003-2.715   1.003-2.714   0.938-1.083   0.938-1.084
tt_025C_1v80    0.574-1.492   0.574-1.491   0.531-0.620   0.531-0.620
ff_n40C_1v95    0.382-0.960   0.382-0.960   0.361-0.421   0.361-0.421
==============  ============  ============  ============  ============

Insertion delay of ``clk`` with the sign-off derates and the kit's calibre-derived RC
(``make insertion``, ns):

==============  ==========  ==========  ==========  ==========
corner          mean R16    max R16     mean E9     max E9
==============  ==========  ==========  ==========  ==========
ss_100C_1v60    2.767       3.205       2.769       3.205
tt_025C_1v80    1.540       1.770       1.541       1.770
ff_n40C_1v95    1.006       1.148       1.007       1.148
==============  ==========  ==========  ==========  ==========

The 3.0 ns limit is missed at ss_100C_1v60 on 802 clock pins of R16 and 816 of E9, and port
registers sit up to 0.309 ns (R16) and 0.311 ns (E9) from the mean by the sign-off command's count
(0.323 and 0.325 ns by the insertion script's mean over flop pins). The insertion miss stands as
an open item. An integrator who balances the neighbours' trees to the block should take the ss
figures above, not 3.0 ns.

Port budgets
------------

Budgets count from the mean clock arrival at the block's registers. The neighbours launch and
capture through trees of 3.0 ns at ss_100C_1v60, 1.74 ns at tt_025C_1v80 and 1.20 ns at
ff_n40C_1v95. The lag is the neighbours' tree less the block's mean arrival, never below zero. It
is added to each input budget, and each output minimum delay is its negative. ``bre_func.sdc``
holds the resolved figures at ss_100C_1v60 with a reference register near the mean (R16:
``u_correlator/u_derotate_1/imag_pair_q[24]`` and ``u_ring_node/stage_data[59]``; E9:
``u_solver/g_lane[1].centred_held[93]`` and ``u_ring_node/stage_data[59]``).

==================  ==============  ========================  ========================
ports               budget          R16 written (ns)          E9 written (ns)
==================  ==============  ========================  ========================
s_axis_*            5.3 in          5.6628                    5.6610
stamp               6.7 in          7.0628                    7.0610
m_axis_tready       6.0 in          6.3628                    6.3610
m_axis_* outputs    6.0 out         max 6.0, min -0.3628      max 6.0, min -0.3610
ring_in_*           16 in           17.6674                   17.6665
ring_out_*          16 out          max 16.0, min -1.6674     max 16.0, min -1.6665
scan_in, scan_out   40% of period   5.333 func, 16.0 shift    5.333 func, 16.0 shift
==================  ==============  ========================  ========================

Scan chains
-----------

Chains 0 to 6 shift on ``clk`` and chain 7 on ``ring_clk``. The ECO stages put each new flop into
the nearest ``clk`` chain. The lengths are the stitch log's (``logs/9_stitch.log``) and the ECO
record's (``eco/logs/chains.log``).

=====  ========  ========  ========  ==============================================================
chain  clock     R16       E9        flops added by the ECO
=====  ========  ========  ========  ==============================================================
0      clk       857       857
1      clk       835       835
2      clk       840       840
3      clk       843       843
4      clk       873       875       ``u_correlator/wrapped``, ``u_regs/overflow``
5      clk       833       837       ``u_delay_split/k[8]``, ``u_refine/overflow``,
                                     ``u_result/slot0[214]``, ``u_result/slot1[214]``
6      clk       830       830
7      ring_clk  264       264
=====  ========  ========  ========  ==============================================================

The scan shift
simulation (``make scansim``, ``make eco-scansim``) passes on all eight chains of both revisions
with these lengths (runs R16 and E9).

Power
-----

The block's supplies are VPWR and VGND (the macros' vccd1 and vssd1 are joined to them). The chip
feeds them at both ends of every met5 strap on the east and west edges. The block's static drop is
analysed from those points with 6 mW for each macro. The drop within the block adds to the chip
grid's own, so the chip's share of the 3% limit is what the block leaves.

Ring node id
------------

The top parameter ``NODE_ID`` (default 4'h2) is the node's address on the register ring. It is
fixed at synthesis.
