# setup: below +40 ps on the flow's extraction there are 19 ends, 16 of them in the reciprocal and the
# multipliers, and the count doubles for every 5 ps above that, so the margin lifts this tail to the bulk of the paths
set setup_margin 40

# hold: rev A's 10 ps and 1 ps more, since the new buffers' wires are not extracted yet when the ends are chosen;
# flat timing reads these ends as each level alone does, so the hierarchy needs no margin of its own
set hold_margin 11

# about 1% of the level's standard cells
set cell_budget 250

source [file join [file dirname [info script]] round.tcl]
