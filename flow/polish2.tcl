# SECOND SIGN-OFF ROUND
# The first sign-off round's database, extracted again, repaired the same way
# (flow/polish.tcl). Every cell the first round resizes has its nets routed
# again, and on the trial R9T 135 resized cells moved the extraction from the
# round's own -0.01 ns to -0.185 ns at sign-off; R7S, with 12, read +0.03 ns
# in the flow and +0.027 ns at sign-off. A second round starts from wires that
# the first round's timing has not seen, and sizes far fewer cells
# (runs/r9q_polish_trials.rst).
# This round also runs the electrical round (flow/electrical.tcl).
set polish_electrical 1
set polish_in 17_polish
set polish_out final
source flow/polish.tcl
