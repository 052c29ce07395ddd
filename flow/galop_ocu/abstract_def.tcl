# The routed top's wiring as DEF, for the abstract check ahead of the ECO (flow/lib/abstract_check.py).
read_db $::env(BUILD)/route.odb
file mkdir $::env(BUILD)/eco
write_def $::env(BUILD)/eco/route.def
