# ============================================================================
# changed_registers.txt : release 1.0 registers whose next state ECO 1 changes
# ============================================================================

# Read data of a register transfer: the new SAT_COUNT row at 0x28 fills bits
# 15:0, and the new ID changes bits 1:0. Bits 31:16 still read 0 at 0x28.
u_regfile/core_rdata\[([0-9]|1[0-5])\]\$.*

# 0x28 no longer gets ERROR
u_regfile/core_error\$.*
