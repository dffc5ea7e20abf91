// Behavioural model of the kit's 256x64 single-port SRAM
//
// Writes replace the word, and rd_out changes only on a selected cycle.
// For BIST tests one bit can be held stuck: +stuck_sram=TEXT picks every
// instance whose hierarchical name contains TEXT (or one of several texts
// separated by commas), with +stuck_row, +stuck_bit and +stuck_value
// (default row 0, bit 0, value 1).
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [63:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [63:0] mem [0:255];
  logic         stuck;
  int           stuck_row;
  int           stuck_bit;
  int           stuck_value;
  string        stuck_name;
  string        own_name;
  string        pattern;

  initial begin
    stuck = 1'b0;
    stuck_row = 0;
    stuck_bit = 0;
    stuck_value = 1;
    if ($value$plusargs("stuck_sram=%s", stuck_name)) begin
      own_name = $sformatf("%m");
      stuck_name = {stuck_name, ","};
      pattern = "";
      for (int c = 0; c < stuck_name.len(); c++) begin
        if (stuck_name[c] == ",") begin
          for (int i = 0; pattern.len() > 0 && i + pattern.len() <= own_name.len(); i++)
            if (own_name.substr(i, i + pattern.len() - 1) == pattern)
              stuck = 1'b1;
          pattern = "";
        end else begin
          pattern = {pattern, stuck_name[c]};
        end
      end
      void'($value$plusargs("stuck_row=%d", stuck_row));
      void'($value$plusargs("stuck_bit=%d", stuck_bit));
      void'($value$plusargs("stuck_value=%d", stuck_value));
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
      if (stuck && addr_in == stuck_row[7:0])
        rd_out[stuck_bit] <= stuck_value[0];
    end
  end

endmodule
