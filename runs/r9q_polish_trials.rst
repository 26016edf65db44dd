Sign-off round trials on R9's second-round database
===================================================

R9 (runs/r9_rebuild.rst) stopped in the sign-off round with 8 router violations. These trials run
the round again, each in a folder of its own, on a copy of R9's second-round database
(``16_fix.odb`` and its extraction, flow of 2cdaf2b up to that stage), and sign each result with
``signoff run signoff/bre.toml --only slack,clocks,electrical -j 4``. None of them is a build from
a checkout; they decided the changes of commits 2af3ac5 and e084a1a.

Cause of R9's stop
------------------

The trial R9R repeated R9's round unchanged and stopped at the same 8 violations (4 metal spacing,
4 cut spacing, on met1 and mcon at (2696.6, 1576.2) um, between ``metric[21]`` and
``clk_tap5_4_5_clk``). At that spot the round's hold buffer ``u_result/hold22753``
(dlygate4sd3_1, x 2696.06 to 2699.74 um) overlaps the clock gate ``u_result/u_slot0_gate/u_cell_c26``
(x 2691.92 to 2700.20 um) in the same row. The round locked every cell that it had not resized
before legalizing, and cells it had added were not in its list of old cells, so they were locked
where the resizer had put them. The round now legalizes every added cell.

Port budgets read before the parasitics
---------------------------------------

constraints/bre.sdc figures each port budget from the mean clock arrival at the time the file is
read. The ECO stage, the second round and the sign-off round read it before their SPEF, so the
mean came from a clock tree without wires: 1.33 ns at ss_100C_1v60, against 2.72 ns in the
sign-off command, which reads its parasitics first. The flow therefore timed every input with
1.39 ns more delay (the stamp inputs at 8.37 ns, the sign-off at 6.98 ns) and every output with
1.39 ns more hold than the sign-off does. In R9 the round sized 128 cells for the stamp[42] input
path, and the routed rounds put four hold buffers (dlygate4sd3_1, about 1.25 ns each at ss) on
``m_axis_tdata[7]``, which the sign-off then reads as -0.146 ns of output setup (trial R9P). The
three stages now read the SDC after the SPEF. The stages before the detailed route read it after
the placement estimate, as before.

Trials
------

=======  ==========================================  ============  ==========  ===========================
trial    round                                       setup, flow   route       sign-off (slack, clocks,
                                                     (in -> out)                electrical)
=======  ==========================================  ============  ==========  ===========================
R9R      R9's round (flow of 2cdaf2b)                -0.74 ->      8 left      not signed
                                                     -0.34 ns      after two
                                                                   reroutes
R9P      added cells legalized; repeaters at 300 um  -0.74 ->      clean       setup: internal paths pass,
         on the 41 nets the extraction reads over a  -0.34 ns                  output -0.146 ns
         limit; budgets read before the SPEF                                   (m_axis_tdata[7], 7 of 83);
                                                                               hold +0.101 ns; 72 slew and
                                                                               7 capacitance pins; port
                                                                               spread 0.540 ns
R9Q      as R9P, budgets read after the SPEF         -0.74 ->      clean       setup -0.769 ns on 4
         (commit 2af3ac5); 43 cells added            -0.01 ns                  endpoints (u_refine/
                                                                               span_code[0] to u_solver/
                                                                               g_lane[1].centred_held[31],
                                                                               through the round's own
                                                                               repeater wire22757 at
                                                                               534 fF); outputs pass; hold
                                                                               +0.101 ns; 74 slew and 7
                                                                               capacitance pins; port
                                                                               spread 0.543 ns
R9S      as R9Q, repeaters only on nets whose        -0.74 ->      clean       setup -0.249 ns on 6
         driver keeps 1.0 ns of setup slack (31 of   -0.01 ns                  endpoints (u_refine/
         42 nets; 35 cells added)                                              span_code[0] to u_solver/
                                                                               g_lane[1].centred_held[73]:
                                                                               place10864 drives 440 fF,
                                                                               1.33 ns of slew at the D
                                                                               pin, 1.40 ns of setup
                                                                               time); 90 slew and 6
                                                                               capacitance pins
R9T      as R9Q, sizing alone (repeaters off,        -0.74 ->      clean       setup -0.185 ns on 3
         ``polish_repeaters 0``); 135 cells sized,   -0.01 ns                  endpoints (the same
         4 hold buffers, 31 nets routed again                                  centred_held[73] path);
                                                                               hold +0.101 ns; 127 slew
                                                                               and 6 capacitance pins;
                                                                               port spread 0.538 ns
R9U      a second round on R9T's database (flow/     -0.19 ->      clean       setup -0.047 ns on 1
         polish2.tcl, commit e084a1a): 1 cell        +0.05 ns                  endpoint (centred_held
         sized, 5 nets routed again                                            [73]); hold +0.100 ns;
                                                                               127 slew and 6 capacitance
                                                                               pins; port spread 0.538 ns
=======  ==========================================  ============  ==========  ===========================

R9P and R9S ran scripts that no commit holds as they were: R9P is the round of 2af3ac5 with the
SDC read before the SPEF, as in 2cdaf2b; R9S is the first round of e084a1a with
``polish_repeaters 1``. R9R is R9's round of 2cdaf2b unchanged.

The flow's setup figure is its own extraction of R9's second-round database before the round and
its estimate after the sizing (the repeaters come after it). The sign-off figures are the
command's on each trial's final database.

In R9Q the setup miss is the round's own: the repeaters are placed from the placement estimate,
after the timing repair, and wire22757's routed net reads 534 fF and 1.59 ns of slew. R9S leaves
out the nets whose driver has less than 1.0 ns of setup slack, and still misses by 0.249 ns on a
net that the round did not buffer: the legalization around its 35 repeaters and the reroute of
181 nets move wires that the sizing had timed from the extraction. Repeaters in this round
therefore trade setup for slew, and the round runs with them off (``polish_repeaters 0``); the
code stays so that the trials repeat. The repeaters are an attempt on the electrical class
that did not close it: 72 slew pins on R9P (its internal paths passed, but it ran with the
budgets read before the SPEF, so its sizing worked other paths), 74 on R9Q and 90 on R9S, each of
those two at a setup cost; R7 had 185.

Sizing alone moves the result too: R9T's 135 resized cells have their nets routed again, and the
sign-off reads -0.185 ns where the round's own timing read -0.01 ns. The flow's extraction of
R9T's database reads -0.19 ns, the sign-off's figure, so a second round on it (R9U) starts from
the true state: it sizes one cell and ends at -0.047 ns at sign-off. The last miss is a slew
effect: ``u_solver/place10864`` (clkbuf_16) drives 440 fF to ``centred_held[73]``, whose D pin
sees 1.33 ns of slew and so 1.40 ns of setup time; sizing cannot fix it, and a repeater there is
what the repeater trials showed to be unsafe in this round. It belongs to the second repair
round, which places repeaters with a route still to come.
