module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  import rze_tb_pkg::*;

  logic [127:0] mem [256];
  int index = -1;

  // BUFFER INDEX FROM THE INSTANCE NAME
  // The first number after "linebuf" in the path is the buffer. The name is searched loosely, so
  // that a netlist's escaped or flattened names give the same index.
  function automatic int index_of(string path);
    int buffer = -1;
    int at = -1;
    for (int i = 0; i + 7 <= path.len(); i++) begin
      if (path.substr(i, i + 6) == "linebuf") begin
        at = i + 7;
        break;
      end
    end
    if (at < 0) return -1;
    while (at < path.len() && (path.getc(at) < "0" || path.getc(at) > "9")) at++;
    while (at < path.len() && path.getc(at) >= "0" && path.getc(at) <= "9") begin
      buffer = (buffer < 0 ? 0 : buffer * 10) + int'(path.getc(at) - "0");
      at++;
    end
    return buffer;
  endfunction

  initial begin
    index = index_of($sformatf("%m"));
    macro_models++;
    if (index >= 0 && index < 32) macros_seen |= 1 << index;
  end

  // STUCK BIT
  function automatic logic [127:0] with_fault(logic [127:0] word, logic [7:0] address);
    if (index == fault_macro && (fault_address < 0 || fault_address == int'(address))) word[fault_bit] = fault_value;
    return word;
  endfunction

  // ACCESS
  always @(posedge clk) begin
    if (ce_in && we_in) mem[addr_in] <= wd_in;
    if (ce_in && !we_in) rd_out <= with_fault(mem[addr_in], addr_in);
  end

endmodule
