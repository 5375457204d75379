package dsd_gate_probe_pkg;

  import dsd_pkg::*;

  int unsigned boundary_loads [NUM_ENGINES] = '{default: 0};
  int unsigned step_loads [NUM_ENGINES] = '{default: 0};
  int unsigned entry_loads [NUM_ENGINES] = '{default: 0};
  int unsigned word_holds [NUM_ENGINES] = '{default: 0};
  int unsigned found = 0;
  int unsigned entries_found = 0;

endpackage

// The boundary step's registers load once after each boundary capture and never otherwise, so each
// engine's best gate opens no more often than its boundary gate. A reversal buffer entry loads once
// for each forward step, and the hold register once for every fourth symbol, so an engine's entry
// loads stay within four times its hold loads and one word ahead, outside a reset.
module dsd_gate_probe
  import dsd_pkg::*;
  import dsd_gate_probe_pkg::*;
(
  input logic GCLK
);

  int engine = -1;
  bit boundary = 0;
  bit step = 0;
  bit entry = 0;
  bit hold = 0;
  realtime reset_end = 0.0;

  function automatic int index_of(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return i;
    return -1;
  endfunction

  // the gate is told by its instance path, which the flat netlist of the mutant runs keeps as an
  // escaped name
  initial begin
    string path;
    int at;
    path = $sformatf("%m");
    at = index_of(path, "g_engine[");
    if (at >= 0)
      engine = int'(path[at + 9]) - int'("0");
    boundary = index_of(path, "u_boundary_gate") >= 0;
    step = index_of(path, "u_best_gate") >= 0;
    entry = index_of(path, "u_entry_gate") >= 0 && index_of(path, "u_engine") >= 0;
    hold = index_of(path, "u_hold_gate") >= 0;
    if (engine >= 0 && engine < NUM_ENGINES && (boundary || step))
      found++;
    if (engine >= 0 && engine < NUM_ENGINES && (entry || hold))
      entries_found++;
  end

  // a reset opens every gate, and the synchronized reset ends a few cycles after rst_n
  always @(posedge dsd_slice_tb.dut.rst_n)
    reset_end = $realtime + 20.0;

  always @(posedge GCLK) begin
    if (engine >= 0 && engine < NUM_ENGINES) begin
      if (boundary)
        boundary_loads[engine]++;
      if (step)
        step_loads[engine]++;
      if (dsd_slice_tb.dut.rst_n && $realtime > reset_end) begin
        if (entry)
          entry_loads[engine]++;
        if (hold)
          word_holds[engine]++;
      end
    end
  end

  // both gates open at the same edges during a reset, so the counts are compared between edges
  always @(negedge GCLK) begin
    if (step && engine >= 0 && engine < NUM_ENGINES && step_loads[engine] > boundary_loads[engine])
      $error("engine %0d: boundary step loaded %0d times after %0d boundary captures", engine,
             step_loads[engine], boundary_loads[engine]);
    if (entry && engine >= 0 && engine < NUM_ENGINES && entry_loads[engine] > 4 * word_holds[engine] + 4)
      $error("engine %0d: %0d reversal buffer loads after %0d words", engine, entry_loads[engine],
             word_holds[engine]);
  end

endmodule

bind ICGx1_ASAP7_75t_R dsd_gate_probe u_gate_probe (.GCLK(GCLK));

// a probe that finds no gate checks nothing, so the one boundary SRAM checks the count at the end
module dsd_gate_probe_count
  import dsd_pkg::*;
  import dsd_gate_probe_pkg::*;
();

  final begin
    if (found != 2 * NUM_ENGINES)
      $error("gate probe bound to %0d boundary and step gates, expected %0d", found, 2 * NUM_ENGINES);
    if (entries_found != 17 * NUM_ENGINES)
      $error("gate probe bound to %0d entry and hold gates, expected %0d", entries_found, 17 * NUM_ENGINES);
  end

endmodule

bind fakeram_256x64 dsd_gate_probe_count u_gate_count ();
