# Registers released after placement repair

unset_dont_use $::resize_held
puts "resize: [llength $::resize_held] register and clock gate cells released"
