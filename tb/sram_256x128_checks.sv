// Model of the kit's 256x128 RAM that also checks its pins against the top-level testbench's view of the slots.
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  // STORAGE
  // Reads return the word before a write to it, and rd_out is unknown after a
  // cycle with ce_in low, as in the kit's model.
  logic [127:0] mem [256];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

  // ROLE FROM THE INSTANCE NAME
  // u_engineK ... u_xformS ... u_obsN, in the RTL and in flattened netlists alike.
  bit observation;
  int slot = -1;     // engine k slot s at 2k+s

  function automatic int find(string name, string part);
    for (int i = 0; i + part.len() <= name.len(); i++)
      if (name.substr(i, i + part.len() - 1) == part)
        return i + part.len();
    return -1;
  endfunction

  function automatic int digit_after(string name, string part);
    int at;
    at = find(name, part);
    if (at < 0 || at >= name.len() || name[at] < "0" || name[at] > "9")
      return -1;
    return int'(name[at] - "0");
  endfunction

  initial begin
    string name;
    int engine;
    int engine_slot;
    name = $sformatf("%m");
    observation = find(name, "u_obs") >= 0;
    engine = digit_after(name, "u_engine");
    engine_slot = digit_after(name, "u_xform");
    if (engine >= 0 && engine < 4 && engine_slot >= 0 && engine_slot < 2)
      slot = 2 * engine + engine_slot;
  end

  // CHECKS
  function automatic void report(string message);
    monrovia_eq_tb_state::memory_faults++;
    monrovia_eq_tb_state::memory_fault = message;
  endfunction

  // A write keeps one half of the word as it was read in the cycle before,
  // so only a half that it changes holds a new observation word.
  always @(posedge clk) begin
    if (slot >= 0 && monrovia_eq_tb_state::slot_waiting[slot] && ce_in !== 1'b0)
      report($sformatf("%m: ce_in is %b while the slot waits for priors", ce_in));
    if (observation && monrovia_eq_tb_state::core_running && ce_in === 1'b1 && we_in === 1'b1)
      for (int half = 0; half < 2; half++)
        if (wd_in[64 * half +: 64] !== rd_out[64 * half +: 64] && wd_in[64 * half + 48 +: 16] !== 16'h0)
          report($sformatf("%m: observation word 0x%016h written with bits 63:48 not zero",
                           wd_in[64 * half +: 64]));
  end

endmodule
