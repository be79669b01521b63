// Lint waivers for the kit models
`verilator_config

// Skip every warning inside the kit's cell and SRAM models, which the project does not edit.
lint_off -rule SPECIFYIGN -file "*/libs.ref/*"
lint_off -file "*/libs.ref/*"

// The kit models set a timescale and the RTL sets none.
lint_off -rule TIMESCALEMOD

// The derivative's top modules take their names from build options, so they differ from their files' names.
lint_off -rule DECLFILENAME -file "*/cpe_stripe.sv"
lint_off -rule DECLFILENAME -file "*/cpe_pair.sv"
