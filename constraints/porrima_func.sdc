# 120 MHZ GRADE
set core_period 8.333

source constraints/func_mode.sdc
