// =============================================================================
// mkr_async_fifo.sv  Eight-entry asynchronous FIFO with Gray pointers
// =============================================================================

module mkr_async_fifo #(
  parameter int WIDTH = 8
) (
  input  logic             test_enable,

  // Write side
  input  logic             write_clk,
  input  logic             write_clear,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic [3:0]       write_count,
  output logic             write_remote_zero,

  // Read side
  input  logic             read_clk,
  input  logic             read_clear,
  input  logic             read_enable,
  output logic             read_empty,
  output logic [WIDTH-1:0] read_data,
  output logic             read_remote_zero
);

  localparam int DEPTH = 8;

  logic [3:0] write_binary;
  logic [3:0] write_binary_next;
  logic [3:0] write_gray;
  logic [3:0] read_gray_sync;
  logic [3:0] read_binary;
  logic [3:0] read_binary_next;
  logic [3:0] read_gray;
  logic [3:0] write_gray_sync;

  function automatic logic [3:0] gray_to_binary(input logic [3:0] gray);
    logic [3:0] binary;
    binary[3] = gray[3];
    for (int index = 2; index >= 0; index--) begin
      binary[index] = binary[index+1] ^ gray[index];
    end
    return binary;
  endfunction

  // ---------------------------------------------------------------------------
  // Write pointer
  // ---------------------------------------------------------------------------

  assign write_binary_next = write_binary + 4'd1;

  // The clear is the only reset. The owner holds the pointer through its own
  // domain reset and clears it once the other side has stopped.
  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (write_enable) begin
      write_binary <= write_binary_next;
      write_gray   <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  mkr_sync #(.WIDTH(4)) u_read_pointer_sync (
    .clk(write_clk),
    .d  (read_gray),
    .q  (read_gray_sync)
  );

  assign write_count       = write_binary - gray_to_binary(read_gray_sync);
  assign write_remote_zero = (read_gray_sync == 4'd0);

  // ---------------------------------------------------------------------------
  // Storage, one clock gate an entry
  // ---------------------------------------------------------------------------

  logic [DEPTH-1:0][WIDTH-1:0] storage;
  logic [DEPTH-1:0]            entry_enable;

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      entry_enable[entry] = write_enable && (write_binary[2:0] == entry[2:0]);
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] word;

    mkr_clock_gate u_clock_gate (
      .clk        (write_clk),
      .enable     (entry_enable[entry]),
      .test_enable(test_enable),
      .gated_clk  (entry_clk)
    );

    // Data words carry no reset; the pointers never expose an unwritten entry
    always_ff @(posedge entry_clk) begin
      word <= write_data;
    end

    assign storage[entry] = word;
  end

  // ---------------------------------------------------------------------------
  // Read pointer
  // ---------------------------------------------------------------------------

  assign read_binary_next = read_binary + 4'd1;

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (read_enable) begin
      read_binary <= read_binary_next;
      read_gray   <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  mkr_sync #(.WIDTH(4)) u_write_pointer_sync (
    .clk(read_clk),
    .d  (write_gray),
    .q  (write_gray_sync)
  );

  assign read_empty       = (read_gray == write_gray_sync);
  assign read_remote_zero = (write_gray_sync == 4'd0);
  assign read_data        = storage[read_binary[2:0]];

endmodule
