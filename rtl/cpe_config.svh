// Stripe engine build options

`ifndef CPE_CONFIG_SVH
`define CPE_CONFIG_SVH

// output-channel lanes, 4 to 8
`ifndef CPE_LANES
`define CPE_LANES 8
`endif

// module names of the macro and its pair
`ifndef CPE_STRIPE_TOP
`define CPE_STRIPE_TOP cpe_stripe
`endif
`ifndef CPE_PAIR_TOP
`define CPE_PAIR_TOP cpe_pair
`endif

`endif
