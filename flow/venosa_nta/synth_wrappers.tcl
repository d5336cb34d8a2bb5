# Wrapper flattening

# Flatten the SRAM wrappers into the top before hierarchical synthesis, so
# that each macro is named like fft_bank0.sram and its pin flip-flops stand in
# the top level beside it. Every other module keeps its hierarchy here.
setattr -mod -set keep_hierarchy 1 *
setattr -mod -unset keep_hierarchy nta_sram*
flatten venosa_nta
setattr -mod -unset keep_hierarchy *
