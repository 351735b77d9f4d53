# ECO 2 (release 1.2): the supply grid of release 1.1's top, in metal only
#
# Read after the top's own settings, whose spine grid (M1 and M2 rails, M3
# and M6 straps) and M7 straps stay as they are. M8 and M9 carry power only
# and take the widths and pitches of release 2.0's top; M7 drops with via
# stacks to the rails go where release 1.1's drop map is worst.

source [file join [file dirname [info script]] .. pcl_top setup.tcl]
set eco2_dir [file join $flow_dir pcl_top_eco2]

set m8_width 2.0
set m8_pitch 6.0
set m8_first 2.0
set m9_width 1.9
set m9_straps 11
set m9_strap_pitch 3.95

# Drops
# Each drop is an M7 strap of drop_width over the spine, tied to M8 above
# and to the rails of its net below by stacks at each rail that it
# crosses. Stacks are drawn only in the rows that the drop map asks for
# (flow/pcl_top_eco2/drop_sites.py), and never where a stack or the strap
# would meet a clock net's wire.
set drop_width 0.16

# Layers that a drop and its stacks occupy, and the rails they land on
set drop_layers {M2 M3 M4 M5 M6 M7}
set drop_cut_layers {V2 V3 V4 V5 V6}


# A data net is routed again where its wire comes within the layer's
# spacing and met_margin of a new shape; the reroute then adds the held
# nets that the rules at line ends and corners still reach. A stack is left
# out, and a drop moved, where a clock wire would come within the layer's
# spacing and clock_margin, so that no clock wire is moved and none gains a
# close new neighbour.
set met_margin 0.0
set clock_margin 0.1

# Detailed routing calls at most in a round, each going on from the last
# one's wires, and rounds at most (flow/pcl_top_eco2/reroute.tcl)
set reroute_calls 3
set reroute_rounds 4
# Where routed nets alone clash, held data nets within this of the clash on
# its layer are routed again too
set free_margin 0.2
# Clock wires within this of the met nets' extent keep their non-default
# spacing from the routed nets by obstructions in the scratch session
set keep_out_reach 2.0

# Hold margin that the ECO keeps at both corners, in ps (release 1.1 signed
# off with +4.9 ps). No cell may be added or resized, so only a drawn
# detour on a data net could mend a miss.
set eco2_hold_margin 2.0
