// Stripe engine build options

`ifndef CPE_CONFIG_SVH
`define CPE_CONFIG_SVH

// output-channel lanes, 4 or 8
`ifndef CPE_LANES
`define CPE_LANES 8
`endif

// CPE_L4_NAMES names the macro and its pair cpe_stripe_l4 and cpe_pair_l4. The names are spelled out
// where the modules are declared and instantiated, because sign-off finds a macro's module, and the copy
// of it that each mutant changes, by its name in the source text.

`endif
