# Functional mode, 1.125 GHz grade
set core_period 889
source constraints/func.sdc
