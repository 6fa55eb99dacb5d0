`verilator_config

// Kit cell model
// It is read only for the clock gate, and its specify blocks and style are the kit's.
lint_off -file "*/asap7sc7p5t_SEQ_RVT_TT_220101.v"
lint_off -rule SPECIFYIGN -file "*/asap7sc7p5t_SEQ_RVT_TT_220101.v"
