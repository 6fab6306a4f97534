// Access record of the SRAM models, read by the testbench.
package det_sram_trace_pkg;

  typedef struct {
    longint      time_ps;
    string       instance_name;
    bit          write;
    int          address;
    logic [255:0] data;
  } access_t;

  access_t accesses[$];
  bit enabled = 1'b1;

  function automatic void record(longint time_ps, string instance_name, bit write, int address, logic [255:0] data);
    access_t entry;
    if (!enabled)
      return;
    entry.time_ps = time_ps;
    entry.instance_name = instance_name;
    entry.write = write;
    entry.address = address;
    entry.data = data;
    accesses.push_back(entry);
  endfunction

endpackage
