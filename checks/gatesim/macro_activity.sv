package macro_activity_pkg;

  bit counting = 1'b0;
  int writes [string];
  int reads [string];
  bit [255:0] written [string];
  bit [255:0] read_back [string];

endpackage

// bound into every memory model: the words that a run wrote and read, by macro
module macro_activity (
  input logic       clk,
  input logic       ce_in,
  input logic       we_in,
  input logic [7:0] addr_in
);

  import macro_activity_pkg::*;

  string path;

  initial begin
    path = $sformatf("%m");
    writes[path] = 0;
    reads[path] = 0;
    written[path] = '0;
    read_back[path] = '0;
  end

  always @(posedge clk) begin
    if (counting && ce_in === 1'b1 && !$isunknown(addr_in)) begin
      if (we_in === 1'b1) begin
        writes[path]++;
        written[path][addr_in] = 1'b1;
      end else if (we_in === 1'b0) begin
        reads[path]++;
        read_back[path][addr_in] = 1'b1;
      end
    end
  end

endmodule

bind fakeram_256x128 macro_activity u_activity (.*);
bind fakeram_256x64 macro_activity u_activity (.*);
