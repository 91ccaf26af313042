# Hot path-table macros
# Charge each 256x256 macro 1 W instead of 2 mW. Group A must fail the drop limit.
set macro_mw(fakeram7_256x256) 1000.0
puts "case: 256x256 macros at $macro_mw(fakeram7_256x256) mW"
