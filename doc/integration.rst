Integration notes
=================

``bre`` is delivered as one flat hard block with its nine SRAM macros inside. These notes give what
the chip needs around it. The ports, record and registers are in :doc:`interface`.

Views
-----

The hand-off views are written from the final database. The target that builds them
(``make views``) is not in place in this revision, since the flow ends at global placement.

==============  ==============================================================
view            content
==============  ==============================================================
GDS             the routed block, fill included
LEF             abstract with pins, obstructions and the met5 supply pins
Liberty         timing views at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
netlist         the final Verilog netlist with scan chains
SPEF            parasitics at the three corners
SDC             the constraints of each mode, ``func`` and ``shift``
==============  ==============================================================

Each timing view is written in an OpenROAD session of its own, with one corner loaded.

Clocks and resets
-----------------

* ``clk`` (75 MHz) enters at the south edge centre. The block's tree is built to an insertion
  delay of at most 3.0 ns, the depth of the front end's and the timebase's trees, so the port
  budgets hold when the chip's tree to ``clk`` matches theirs.
* ``ring_clk`` (25 MHz) is asynchronous to ``clk``. It enters at the north edge.
* ``rst_n`` and ``ring_rst_n`` are asserted asynchronously and released inside the block. They must be
  asserted together at power-up, ``rst_n`` for at least 16 ``clk`` cycles and ``ring_rst_n`` for at
  least 8 ``ring_clk`` cycles, with both clocks running.
* ``scan_en`` and ``test_mode`` must be 0 in functional mode. In scan shift both are 1, both clocks
  run at 40 ns and the resets are held inactive.

Port budgets
------------

Budgets count from the mean clock arrival at the block's registers.

===================  ==========================  =============
ports                budget                      edge
===================  ==========================  =============
s_axis_*             input 5.3 ns                west
stamp                input 6.7 ns                west
m_axis_*             input and output 6.0 ns     east
ring_in_*            input 16 ns (ring_clk)      north
ring_out_*           output 16 ns (ring_clk)     north
scan_in, scan_out    40% of the shift period     south
===================  ==========================  =============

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
