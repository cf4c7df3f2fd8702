# ============================================================================
# scan_lockup_in_sync.sed: lockup latch between two synchronizer stages
# ============================================================================

# deliberate test bug: a lockup latch is put between the first and second
# stage of the csr acknowledge synchronizer in the stitched netlist, so the
# chain passes through a latch inside the synchronizer.
/^ SDF[HL]x[0-9]*_ASAP7_75t_[A-Z]* \\u_csr\.u_ack_sync\.q\$_DFF_P_  *(\.CLK([^)]*),$/h
/^ SDF[HL]x[0-9]*_ASAP7_75t_[A-Z]* \\u_csr\.u_ack_sync\.q\$_DFF_P_ /,/);$/{
  /^ *\.SI([^)]*));$/{
    G
    s/^\( *\)\.SI(\([^)]*\)));\n.*(\.CLK(\([^)]*\)),$/\1.SI(scan_lockup_sync_q));\n DLLx1_ASAP7_75t_L scan_lockup_sync (.CLK(\3),\n    .D(\2),\n    .Q(scan_lockup_sync_q));/
  }
}
