# Partition port budgets that the partition can't meet: pl_* given 950 ps in func
set port_budget(func,pl,max) 950
set port_budget(func,cfg,max) 650
