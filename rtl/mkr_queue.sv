// =============================================================================
// mkr_queue.sv  First-in first-out queue with gated entries
// =============================================================================

module mkr_queue #(
  parameter int WIDTH   = 8,
  parameter int DEPTH   = 8,
  parameter int INDEX_W = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             empty,
  output logic [INDEX_W:0] count
);

  logic [INDEX_W-1:0] write_index;
  logic [INDEX_W-1:0] read_index;
  logic [WIDTH-1:0]   entry [DEPTH];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
    end else begin
      if (push) begin
        write_index <= (write_index == INDEX_W'(DEPTH - 1)) ? '0 : write_index + INDEX_W'(1);
      end
      if (pop) begin
        read_index <= (read_index == INDEX_W'(DEPTH - 1)) ? '0 : read_index + INDEX_W'(1);
      end
      count <= count + (INDEX_W + 1)'(push) - (INDEX_W + 1)'(pop);
    end
  end

  // Entries load only when written.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    mkr_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && write_index == INDEX_W'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= push_data;
    end

    assign entry[i] = value;
  end

  assign head  = entry[read_index];
  assign empty = (count == '0);

endmodule
