module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  localparam int WORDS = 256;

  logic [63:0] memory [WORDS];
  logic [63:0] stuck_mask;

  function automatic bit name_contains(string name, string pattern);
    for (int i = 0; i + pattern.len() <= name.len(); i++) begin
      if (name.substr(i, i + pattern.len() - 1) == pattern)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // A netlist names a macro by an escaped, flattened identifier, which a simulator's flat
  // copy may prefix, so the pattern's first instance and the rest are matched apart there.
  function automatic bit names_this_macro(string name, string pattern);
    string plain;
    int split;
    plain = "";
    for (int i = 0; i < name.len(); i++)
      if (name[i] != "\\" && name[i] != " ")
        plain = {plain, name.substr(i, i)};
    if (name_contains(plain, pattern))
      return 1'b1;
    split = -1;
    for (int i = 0; i < pattern.len() && split < 0; i++)
      if (pattern[i] == ".")
        split = i;
    if (split < 0)
      return 1'b0;
    return name_contains(plain, {".", pattern.substr(0, split)})
        && plain.len() > pattern.len() - split - 1
        && plain.substr(plain.len() - (pattern.len() - split - 1), plain.len() - 1)
           == pattern.substr(split + 1, pattern.len() - 1);
  endfunction

  // fault injection
  string fault_pattern;

  initial begin
    stuck_mask = '0;
    if ($value$plusargs("sram_fault=%s", fault_pattern)) begin
      if (fault_pattern.len() > 0 && names_this_macro($sformatf("%m"), fault_pattern)) begin
        stuck_mask = 64'd1;
        $display("%m: bit 0 of every word stuck at 1");
      end
    end
  end

  // a write or an unknown control leaves rd_out unknown, and ce_in low holds it
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0) begin
      rd_out <= memory[addr_in] | stuck_mask;
    end else if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in)) begin
      memory[addr_in] <= wd_in | stuck_mask;
      rd_out <= 'x;
    end else if (ce_in !== 1'b0) begin
      for (int i = 0; i < WORDS; i++)
        memory[i] <= 'x;
      rd_out <= 'x;
    end
  end

endmodule
