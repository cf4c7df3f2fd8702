# ============================================================================
# liberty_model_only.sed: a setup arc on intake_desc[0] in a model copy
# ============================================================================

# Shift mode times no path from intake_desc[0], since every D pin is a false
# path there, so the block has no arc at that port in shift. The copy gains
# a setup arc against scan_clk there, which only the model then has.
/^    pin\("intake_desc\[0\]"\) \{/,/^    \}/{
  /max_transition/a\
      timing() {\
        related_pin : "scan_clk";\
        timing_type : setup_rising;\
        rise_constraint(scalar) { values("50"); }\
        fall_constraint(scalar) { values("50"); }\
      }
}
