# ============================================================================
# eq_host_hdr_inverted.sed: host_hdr[17] inverted at its output buffer
# ============================================================================

# The register behind host_hdr[17] reaches the port inverted, so the two
# designs differ in the first cycle after any header.
/^ BUFx[0-9a-z]*_ASAP7_75t_[A-Z]* [^ ]* (\.A([^)]*),$/{
  N
  s/^ BUFx[0-9a-z]*_\(ASAP7_75t_[A-Z]*\)\( [^\n]*\n *\.Y(host_hdr\[17\]));\)$/ INVx3_\1\2/
}
