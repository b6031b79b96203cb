module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  import rze_tb_pkg::*;

  logic [63:0] mem [256];
  int index = -1;

  // MACRO INDEX FROM THE INSTANCE NAME
  // The name is searched loosely, so that a netlist's escaped or flattened names give the same index.
  function automatic int index_of(string path);
    int pair = -1;
    int at = -1;
    for (int i = 0; i + 6 <= path.len(); i++) begin
      if (path.substr(i, i + 5) == "g_pair") begin
        at = i + 6;
        break;
      end
    end
    if (at < 0) return -1;
    while (at < path.len() && (path.getc(at) < "0" || path.getc(at) > "9")) at++;
    while (at < path.len() && path.getc(at) >= "0" && path.getc(at) <= "9") begin
      pair = (pair < 0 ? 0 : pair * 10) + int'(path.getc(at) - "0");
      at++;
    end
    if (pair < 0) return -1;
    for (int i = at; i + 4 <= path.len(); i++) begin
      if (path.substr(i, i + 3) == "u_lo") return 2 * pair;
      if (path.substr(i, i + 3) == "u_hi") return 2 * pair + 1;
    end
    return -1;
  endfunction

  initial begin
    index = index_of($sformatf("%m"));
    macro_models++;
    if (index >= 0 && index < 32) macros_seen |= 1 << index;
  end

  // STUCK BIT
  function automatic logic [63:0] with_fault(logic [63:0] word, logic [7:0] address);
    if (index == fault_macro && (fault_address < 0 || fault_address == int'(address))) word[fault_bit] = fault_value;
    return word;
  endfunction

  // ACCESS
  always @(posedge clk) begin
    if (ce_in && we_in) mem[addr_in] <= wd_in;
    if (ce_in && !we_in) rd_out <= with_fault(mem[addr_in], addr_in);
  end

endmodule
