# the speed grade trg_fast: the settings of trg, and what differs
source [file join [file dirname [info script]] settings.tcl]

# floorplan
# the outline of trg is given, so that the grade takes the same place in each pipe; the core, the srams and the
# pins follow from it as they do in trg
set die_size {200.016 127.44}

# port registers
# the tap registers of each stage stand in a strip of this height (um) along the south edge under its column,
# and each scan chain starts and ends on a register held in a box (width, height in um) under its port
set tap_strip_height 12
set scan_end_box {2.16 2.16}

# clock gates
# the gates take the lvt of the tree's buffers, since an rvt gate's delay grows 2.7 times from the fast to the
# slow corner against 1.4 times for the buffers, which left port registers 27 ps from the mean arrival (9 ps
# with lvt gates)
set clock_gate_master ICGx1_ASAP7_75t_L

# timing repair
# shift hold is met with lvt buffers, whose delay grows about 2.0 times from the fast to the slow corner against
# 2.2 times for rvt buffers, so the same hold delay takes a little less of the functional window where the two meet
set shift_hold_buffers BUF*_ASAP7_75t_L

# routing
# the chain starts' shift hold delay is trimmed to the hold margin at the fast corner once the layout is extracted
set chain_start_hold_trim 1
