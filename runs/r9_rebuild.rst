R9: port buffers, setup margins and the sign-off round
======================================================

Sign-off round on R7's final database (flow of c4749df)
-------------------------------------------------------

R7's worst setup path (-0.248 ns at ss_100C_1v60, runs/r7_rebuild.rst) reads the same -0.2483 ns
in the flow's own extraction of R7's final database (flow/extract.tcl, the kit's calibre-derived
rules and per-cut resistances) as in the sign-off command, to the picosecond. The second repair
round had read +0.04 ns after its repair; its local pass then put three repeaters on the path
(wire22760, wire22726 and wire22725, the last driving 381 fF), which are not in the finished
database that the round starts from, and the round's reroute is not timed again.

flow/polish.tcl is a third round on the second round's database: extraction, then sizing and pin
swaps alone on the extracted parasitics (``polish_setup_margin`` 0.05 ns), hold repair, the
resized cells' nets and those of cells that legalization moved routed again, diode rounds, fill.
On a copy of R7's final database:

===========================================  ===================================================
figure                                       R7 final + sign-off round
===========================================  ===================================================
setup at ss, flow's extraction before        -0.25 ns, TNS -1.88 ns, 20 endpoints
repair                                       12 cells sized up, 2 pin swaps, 1 hold buffer
nets routed again                            8; 0 router violations, 0 antenna nets
time                                         9 minutes with the extraction
setup at ss, flow's extraction after         +0.03 ns (u_solver/g_lane[0].centred_held[79])
sign-off command, slack group                setup +0.027 ns, hold +0.100 ns; 45 of 46 items
                                             pass, the last asking for the pending row to go
===========================================  ===================================================

(``signoff run signoff/bre.toml --only slack,clocks,electrical -j 4`` on the copy; clocks and
electrical unchanged from R7: port spread 0.541 ns, 185 slew pins.)

R9 (commits 89a1e73 and 2cdaf2b)
--------------------------------

R9 is ``make signoff`` in a clone with build/ seeded from R7's stages up to the stitched
placement (synthesis to ``9_stitch``), which the flow's input hashes keep, since 89a1e73 changes
no input of those stages. It was started at 89a1e73: one buffer at every data input port, setup
margins of 0.3 ns in the repair of the tree, global-route and ECO stages and 0.2 ns in the second
round. Once its detailed route had ended it was restarted in the same build folder at 2cdaf2b,
which adds the sign-off round; 2cdaf2b changes no input of the stages up to the detailed route.

Flow figures (the flow's own estimates before the detailed route, its own extraction after it,
at ss_100C_1v60):

=========================================  ===================  ===================
figure                                     R7                   R9
=========================================  ===================  ===================
input port buffers                         none                 44 (the other 52 data
                                                                inputs already drove one
                                                                buffer)
setup after the tree stage's repair        +0.021 ns            +0.30 ns
setup at global route, after repair        -0.04 ns             +0.12 ns
detailed route, extracted (ECO stage in)   -0.60 ns             -0.96 ns
ECO stage                                  171 cells added      240 cells added, 1,256 nets
                                                                rerouted; its repair read
                                                                +0.23 ns
second round, extracted (round in)         -0.42 ns             -1.11 ns
second round after its repair              +0.04 ns             -0.25 ns (u_capture/
                                                                open_stamp[42]); 83 cells
                                                                added, 429 nets rerouted
sign-off round, extracted (round in)       not in the flow      -0.74 ns, TNS -4.42 ns
sign-off round after sizing                not in the flow      -0.34 ns, TNS -0.37 ns, 4
                                                                endpoints; 128 cells
                                                                resized, 31 nets rerouted
=========================================  ===================  ===================

The 0.3 ns margin held through global route but not through the detailed route: the routed
database read 0.36 ns worse than R7's, and each round on the routed database lost again in its
own reroute. The new worst path is the stamp input: ``stamp[42]`` enters at the west edge with
8.37 ns of external delay (the port budget on the mean clock arrival), runs on seven buffers to
``u_capture/open_stamp[42]``, whose clock arrives 0.63 ns before the mean, and reads -0.51 ns in
the second round's extraction. The sign-off round's detailed route of its 31 nets did not settle:
it stopped with 8 router violations (4 cut spacing, 4 metal spacing) after its two reroutes::

  Error: polish.tcl, 62 8 router violations left after 2 reroutes (see build/flow/polish_drc.rpt)

so R9 has no final database, GDS or sign-off figures (the rest of ``make signoff`` then started
the stage again for the ECO revision, and was stopped). R7's figures stay the project's. The
round routed 12 resized cells clean on R7 (R7S) but not 128 on R9: this is a weakness of the
new stage as it stands.

Verdict: the sign-off round closes setup where the second round leaves a small miss (R7:
-0.248 -> +0.027 ns at sign-off); it cannot recover the 0.7 ns that R9's routed rounds lost.
The margins are judged not to help past global route on this evidence: next is to keep the
margins at the tree and global-route stages only, and to time the port paths (stamp) at the
placement against their clock's local arrival.
