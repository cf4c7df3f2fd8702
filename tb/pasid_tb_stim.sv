// ============================================================================
// pasid_tb_stim.sv: contexts and descriptors for the test sequences
// ============================================================================

package pasid_tb_stim_pkg;
  import pasid_pkg::*;
  import pasid_ref_pkg::*;

  class pasid_stimulus;

    int          set_fill [256];
    bit          handle_taken [logic [31:0]];
    logic [19:0] pasid_next;

    function new();
      foreach (set_fill[i])
        set_fill[i] = 0;
      pasid_next = 20'(random_below(1 << 19));
    endfunction

    // --------------------------------------------------------------------------
    // Handles and PASIDs
    // --------------------------------------------------------------------------

    // A negative set picks one that still has a free way
    function logic [31:0] new_handle(int set);
      logic [31:0] handle;
      int          chosen;
      chosen = set;
      if (chosen < 0)
        do
          chosen = int'(random_below(256));
        while (set_fill[chosen] >= WAYS);
      do begin
        handle      = random32();
        handle[7:0] = 8'(chosen) ^ handle[15:8] ^ handle[23:16] ^ handle[31:24];
      end while (handle_taken.exists(handle) || handle == 0);
      handle_taken[handle] = 1'b1;
      set_fill[chosen]++;
      return handle;
    endfunction

    function logic [19:0] new_pasid();
      pasid_next = pasid_next + 20'(1 + random_below(7));
      if (pasid_next == PASID_UNUSED || pasid_next == 0)
        pasid_next = 20'd1;
      return pasid_next;
    endfunction

    // --------------------------------------------------------------------------
    // Contexts in the host table
    // --------------------------------------------------------------------------

    function context_t context_of(logic [19:0] pasid, bit resident, bit [3:0] allow);
      context_t entry;
      entry.pasid    = pasid;
      entry.present  = 1'b1;
      entry.resident = resident;
      entry.read     = allow[0];
      entry.write    = allow[1];
      entry.exec     = allow[2];
      entry.priv     = allow[3];
      return entry;
    endfunction

    function logic [31:0] add_context(bit resident);
      logic [31:0] handle;
      handle = new_handle(-1);
      model.add_context(handle, context_of(new_pasid(), resident, 4'hF));
      return handle;
    endfunction

    function logic [31:0] add_context_in(int set, logic [19:0] pasid, bit resident);
      logic [31:0] handle;
      handle = new_handle(set);
      model.add_context(handle, context_of(pasid, resident, 4'hF));
      return handle;
    endfunction

    // --------------------------------------------------------------------------
    // Descriptors
    // --------------------------------------------------------------------------

    function logic [127:0] make_desc(logic [31:0] handle, bit write, bit exec, bit priv);
      logic [127:0] desc;
      desc          = {random32(), random32(), random32(), random32()};
      desc[31:0]    = handle;
      desc[D_WRITE] = write;
      desc[D_EXEC]  = exec;
      desc[D_PRIV]  = priv;
      return desc;
    endfunction

    // Access bits that the context and the queue allow
    function logic [127:0] allowed_desc(int queue, logic [31:0] handle);
      context_t entry;
      bit       write;
      bit       exec;
      bit       priv;
      entry = model.host_table[handle];
      write = entry.write && (!entry.read || chance(50));
      exec  = entry.exec && chance(30);
      priv  = entry.priv && model.queue_priv[queue] && chance(30);
      return make_desc(handle, write, exec, priv);
    endfunction

    function logic [127:0] random_desc(logic [31:0] handle);
      return make_desc(handle, chance(50), chance(20), chance(20));
    endfunction

  endclass

endpackage
