// Two-entry skid buffer of one sort lane
//
// The entries are addressed by a write and a read pointer, so a departure
// moves only the pointer and never the data. A free entry loads the port data
// in every cycle through its own clock gate, which keeps the port valid off
// the data enables. ready,
// head_valid and the head's key field are registers of their own, because
// the read pointer's fan-out to the data would otherwise start the
// arbitration paths.

module hos_gather_buffer #(
  parameter int WIDTH = 1,
  parameter int KEY_LSB = 0,
  parameter int KEY_BITS = 1
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                enable,
  input  logic                test_enable,

  input  logic                push,
  input  logic [WIDTH-1:0]    push_data,
  output logic                ready,

  output logic                head_valid,
  output logic [WIDTH-1:0]    head_data,
  output logic [KEY_BITS-1:0] head_key,
  input  logic                pop
);

  logic [1:0][WIDTH-1:0] entry;
  logic [1:0]            entry_valid;
  logic [1:0]            entry_valid_next;
  logic                  write_pointer;
  logic                  read_pointer;

  // Entry state
  always_comb begin
    for (int index = 0; index < 2; index++) begin
      entry_valid_next[index] = entry_valid[index];
      if (pop && read_pointer == index[0]) begin
        entry_valid_next[index] = 1'b0;
      end
      if (push && write_pointer == index[0]) begin
        entry_valid_next[index] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      head_valid <= 1'b0;
      ready <= 1'b0;
    end else begin
      entry_valid <= entry_valid_next;
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ pop;
      head_valid <= entry_valid_next[read_pointer ^ pop];
      ready <= enable && !(&entry_valid_next);
    end
  end

  // Data
  for (genvar index = 0; index < 2; index++) begin : g_entry
    logic             entry_clock;
    logic [WIDTH-1:0] entry_data;

    hos_clock_gate u_gate (
      .clock       (clk),
      .enable      (!entry_valid[index]),
      .test_enable (test_enable),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_data <= push_data;
    end

    assign entry[index] = entry_data;
  end

  assign head_data = entry[read_pointer];

  // The next head is the other entry if it holds one, else whatever arrives
  always_ff @(posedge clk) begin
    if (pop || !head_valid) begin
      if (entry_valid[!read_pointer]) begin
        head_key <= entry[!read_pointer][KEY_LSB +: KEY_BITS];
      end else begin
        head_key <= push_data[KEY_LSB +: KEY_BITS];
      end
    end
  end

endmodule
