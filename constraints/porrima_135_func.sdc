# 135 MHZ GRADE
set core_period 7.407

source constraints/func_mode.sdc
