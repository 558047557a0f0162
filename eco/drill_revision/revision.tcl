# Revision byte of the ID register from 0x01 to 0x02, through spare cells
#
# The ID word is read when haddr[11:2] is 0 (the register file's first global
# select) into the registered ahb_hrdata. Under that select bit 0 must now read
# 0 and bit 1 must read 1. A forwarded write never meets that address, so each
# bit's new next state is its old one with the select folded in.

set bit0 [eco::register u_regfile.ahb_hrdata 0]
set bit1 [eco::register u_regfile.ahb_hrdata 1]
set bit0_data [[eco::iterm $bit0 D] getNet]
set bit1_data [[eco::iterm $bit1 D] getNet]

# The select as the netlist carries it, nearest the two registers
lassign [eco::center $bit0] x0 y0
lassign [eco::center $bit1] x1 y1
set middle [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
lassign [eco::nearest_decode {ahb_haddr[11:2]} 0 $middle] select polarity

# Bit 0: set no longer by the select
set next0 [eco::realize {$v(d) && !$v(s)} [list [list d $bit0_data true] [list s $select $polarity]] [eco::center $bit0]]
eco::connect [eco::iterm $bit0 D] $next0

# Bit 1: now set by the select
set next1 [eco::realize {$v(d) || $v(s)} [list [list d $bit1_data true] [list s $select $polarity]] [eco::center $bit1]]
eco::connect [eco::iterm $bit1 D] $next1
