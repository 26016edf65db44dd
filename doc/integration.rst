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
  at least 8 ``ring_clk`` cycles, with both clocks running. What each clears is given in
  :doc:`interface` (Resets), for both revisions.
* ``scan_en`` and ``test_mode`` must be 0 in functional mode. In scan shift both are 1, both clocks
  run at 40 ns and the resets are held inactive.

The figures below are from run R5 (base) and run E4 (both ECO stages on R5's database), the
``make signoff`` run from a clean checkout at 1c8a2f6 (runs/r5_rebuild.rst,
runs/r5_eco_stages.rst): views written by ``make views`` with one corner loaded in each session,
and ``make insertion``. A rebuilt run replaces a column. Runs R7 and E5 (flow of 5697d1d,
runs/r7_rebuild.rst), R10 and E7 (runs/r10_rebuild.rst, runs/r13_rebuild.rst) and R14
(runs/r14_channels.rst) have been built and signed since, and R10's and E7's views build and
pass their content check (R14's are not yet written), but their
arcs are not yet read into these tables: they still describe R5 and E4. Clock figures at
ss_100C_1v60 with the calibre-derived RC (insertion mean, worst, port registers from the mean
by the project's script, and by the sign-off command): R7 2.853, 3.449, 0.570 and 0.541 ns; E5
2.856, 3.452 and 0.577 ns; R10 2.859, 3.504, 0.499 and 0.473 ns; E7 2.864, 3.534, 0.526 and
0.499 ns; R14 2.769, 3.211, 0.322 and 0.308 ns.

Clock tree arcs of the Liberty views (rise, ns, no derate):

==============  ===========  ===========  ===========  ===========
corner          clk R5       clk E4       ring_clk R5  ring_clk E4
==============  ===========  ===========  ===========  ===========
ss_100C_1v60    0.953-2.955  0.953-2.957  0.933-1.035  0.933-1.035
tt_025C_1v80    0.546-1.649  0.546-1.649  0.534-0.590  0.534-0.590
ff_n40C_1v95    0.367-1.064  0.367-1.064  0.367-0.402  0.367-0.402
==============  ===========  ===========  ===========  ===========

Insertion delay of ``clk`` with the sign-off derates and the kit's calibre-derived RC
(``make insertion``, ns):

==============  ==========  ==========  ==========  ==========
corner          mean R5     max R5      mean E4     max E4
==============  ==========  ==========  ==========  ==========
ss_100C_1v60    2.780       3.408       2.782       3.410
tt_025C_1v80    1.551       1.906       1.552       1.907
ff_n40C_1v95    1.014       1.239       1.014       1.239
==============  ==========  ==========  ==========  ==========

The 3.0 ns limit is missed at ss_100C_1v60 on about 1,100 clock pins in both revisions, and port
registers sit up to 0.597 ns from the mean by the sign-off command's count (0.625 ns by the
insertion script's mean over flop pins). Both stand as open items. An integrator who balances
the neighbours' trees to the block should take the ss figures above, not 3.0 ns.

Port budgets
------------

Budgets count from the mean clock arrival at the block's registers. The neighbours launch and
capture through trees of 3.0 ns at ss_100C_1v60, 1.74 ns at tt_025C_1v80 and 1.20 ns at
ff_n40C_1v95. The lag is the neighbours' tree less the block's mean arrival, never below zero. It
is added to each input budget, and each output minimum delay is its negative. ``bre_func.sdc``
holds the resolved figures at ss_100C_1v60 with a reference register near the mean (R5:
``u_correlator/g_replica[2].u_mult_im/pair_0_q[45]`` and ``u_ring_node/tail[16]``; E4:
``u_solver/w1_re_short[23]`` and ``u_ring_node/tail[16]``).

==================  ==============  ========================  ========================
ports               budget          R5 written (ns)           E4 written (ns)
==================  ==============  ========================  ========================
s_axis_*            5.3 in          5.6502                    5.6488
stamp               6.7 in          7.0502                    7.0488
m_axis_tready       6.0 in          6.3502                    6.3488
m_axis_* outputs    6.0 out         max 6.0, min -0.3502      max 6.0, min -0.3488
ring_in_*           16 in           17.7280                   17.7280
ring_out_*          16 out          max 16.0, min -1.7280     max 16.0, min -1.7280
scan_in, scan_out   40% of period   5.333 func, 16.0 shift    5.333 func, 16.0 shift
==================  ==============  ========================  ========================

Scan chains
-----------

Chains 0 to 6 shift on ``clk`` and chain 7 on ``ring_clk``. The ECO stages put each new flop into
the nearest ``clk`` chain. The lengths are the stitch log's (``logs/9_stitch.log``) and the ECO
record's (``eco/logs/chains.log``).

=====  ========  ========  ========  ==============================================================
chain  clock     R5        E4        flops added by the ECO
=====  ========  ========  ========  ==============================================================
0      clk       857       857
1      clk       835       835
2      clk       838       838
3      clk       863       864       ``u_regs/overflow``
4      clk       855       856       ``u_correlator/wrapped``
5      clk       833       837       ``u_delay_split/k[8]``, ``u_refine/overflow``,
                                     ``u_result/slot0[214]``, ``u_result/slot1[214]``
6      clk       830       830
7      ring_clk  264       264
=====  ========  ========  ========  ==============================================================

The scan shift
simulation (``make scansim``, ``make eco-scansim``) passes on all eight chains of both revisions
with these lengths (run R5, build/signoff_all/scansim.log and eco-scansim.log).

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
