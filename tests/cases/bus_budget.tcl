# Tight bus budget and a wrong layer range
# Give every stage 1 ps and claim the record bus for M2 and M3. The bus report must fail on both.
set bus_budget_ps 1.0
dict set bus_table record layers M2-M3
puts "case: stage budget $bus_budget_ps ps, record bus on [dict get $bus_table record layers]"
