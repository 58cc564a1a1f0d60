// ============================================================================
// ccu_sram_probe_pkg.sv   Record of SRAM macro accesses for the testbench
// ============================================================================

`ifndef CCU_SRAM_PROBE_PKG_SV
`define CCU_SRAM_PROBE_PKG_SV

package ccu_sram_probe_pkg;

  // --------------------------------------------------------------------------
  // Access record
  // --------------------------------------------------------------------------

  typedef struct {
    realtime     edge_time;
    realtime     data_time;
    longint      cycle;
    int          instance_id;
    int          address;
    bit          is_read;
  } access_t;

  string       instance_path [$];
  access_t     accesses      [$];
  bit          recording     = 1'b0;
  longint      cycle         = 0;
  realtime     last_edge     = -1.0;

  // --------------------------------------------------------------------------
  // Called from the macro model
  // --------------------------------------------------------------------------

  function automatic int register_instance(input string path);
    instance_path.push_back(path);
    return instance_path.size() - 1;
  endfunction

  // Every instance calls this on its rising clk, so count a time only once.
  function automatic void tick(input realtime now);
    if (now != last_edge) begin
      last_edge = now;
      cycle++;
    end
  endfunction

  function automatic void record(input int id, input int address, input bit is_read,
                                 input realtime edge_time, input realtime data_time);
    access_t entry;
    if (!recording) return;
    entry.edge_time   = edge_time;
    entry.data_time   = data_time;
    entry.cycle       = cycle;
    entry.instance_id = id;
    entry.address     = address;
    entry.is_read     = is_read;
    accesses.push_back(entry);
  endfunction

  // --------------------------------------------------------------------------
  // Used by the testbench
  // --------------------------------------------------------------------------

  function automatic void start_recording();
    accesses.delete();
    recording = 1'b1;
  endfunction

  function automatic void stop_recording();
    recording = 1'b0;
  endfunction

endpackage

`endif
