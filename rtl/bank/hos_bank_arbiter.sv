// Read/write arbiter of one sub-bank SRAM (revision A0)

module hos_bank_arbiter (
  input  logic clk,
  input  logic rst,
  input  logic read_valid,
  input  logic read_blocked,
  input  logic write_valid,
  input  logic write_partial,
  input  logic read_grant,
  output logic read_request,
  output logic write_full,
  output logic merge_read,
  output logic merge_write,
  output logic write_done
);

  logic merge_pending;
  logic write_start;

  // Reads first, unless the head read waits for an older write to its row
  assign read_request = read_valid & ~read_blocked & ~merge_pending;

  // Writes take the SRAM whenever no read was granted
  assign write_start = write_valid & ~merge_pending & ~read_grant;
  assign write_full = write_start & ~write_partial;
  assign merge_read = write_start & write_partial;
  assign merge_write = merge_pending;
  assign write_done = write_full | merge_write;

  // Second cycle of a partial update
  always_ff @(posedge clk) begin
    if (rst) begin
      merge_pending <= 1'b0;
    end else begin
      merge_pending <= merge_read;
    end
  end

endmodule
