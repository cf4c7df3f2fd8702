# ============================================================================
# eq_csr_ack_and_to_or.sed: the gate of csr_ack made an OR
# ============================================================================

# The AND of the acknowledge register and the open register of reg_clk
# becomes an OR. The gate is found by the name that synthesis gave it, which
# the layout keeps, so a new synthesis needs the name again.
s/^\( *\)AND2x2_ASAP7_75t_R _069613_ (/\1OR2x2_ASAP7_75t_R _069613_ (/
