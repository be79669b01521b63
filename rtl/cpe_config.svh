// Stripe engine build options

`ifndef CPE_CONFIG_SVH
`define CPE_CONFIG_SVH

// output-channel lanes, 4 or 8
`ifndef CPE_LANES
`define CPE_LANES 8
`endif

// CPE_STRIPE_TOP and CPE_PAIR_TOP rename the macro and its pair. Their defaults, cpe_stripe and
// cpe_pair, are written out where the modules are declared and instantiated, because sign-off
// finds a macro's module by its name in the source text.

`endif
