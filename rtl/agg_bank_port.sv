// ==================================================================
// agg_bank_port.sv : partial-sum bank channel with write buffer
// ==================================================================

module agg_bank_port #(
  parameter int LANES = agg_pkg::LANES
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // read request, loaded into the channel register
  input  logic                read_valid,
  input  logic [7:0]          read_address,
  input  logic                read_half,

  // write request from the write-back register
  input  logic                write_valid,
  input  logic [7:0]          write_address,
  input  logic                write_half,
  input  logic [LANES*32-1:0] write_data,

  // registered read data
  output logic [LANES*32-1:0] read_data
);

  import agg_pkg::*;

  localparam int HALVES = 2;

  // ----------------------------------------------------------------
  // Read request register
  // ----------------------------------------------------------------

  logic       request_valid;
  logic [7:0] request_address;
  logic       request_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_address <= read_address;
    request_half    <= read_half;
  end

  // ----------------------------------------------------------------
  // SRAM pair with one write buffer each
  // ----------------------------------------------------------------

  logic [HALVES-1:0]        sram_enable;
  logic [HALVES-1:0]        sram_write;
  logic [HALVES-1:0][7:0]   sram_address;
  logic [HALVES-1:0][127:0] sram_write_data;
  logic [HALVES-1:0][127:0] sram_read_data;

  for (genvar half = 0; half < HALVES; half++) begin : g_half
    logic         read_here;
    logic         write_here;
    logic [127:0] write_word;
    logic         buffer_valid;
    logic         buffer_load;
    logic [7:0]   buffer_address;
    logic [127:0] buffer_data;
    logic         buffer_clk;

    if (LANES == 8) begin : g_full
      assign read_here  = request_valid;
      assign write_here = write_valid;
      assign write_word = write_data[128*half +: 128];
    end else begin : g_split
      assign read_here  = request_valid && (request_half == 1'(half));
      assign write_here = write_valid && (write_half == 1'(half));
      assign write_word = write_data[127:0];
    end

    // A read owns the port, so a write arriving with it waits one cycle in the buffer.
    assign buffer_load = write_here && (read_here || buffer_valid);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        buffer_valid <= 1'b0;
      end else begin
        buffer_valid <= (buffer_valid && read_here) || buffer_load;
      end
    end

    agg_clock_gate u_buffer_gate (
      .clk         (clk),
      .enable      (buffer_load),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      buffer_address <= write_address;
      buffer_data    <= write_word;
    end

    // port arbitration
    assign sram_enable[half] = read_here || buffer_valid || write_here;
    assign sram_write[half]  = !read_here;

    always_comb begin
      if (read_here) begin
        sram_address[half] = request_address;
      end else if (buffer_valid) begin
        sram_address[half] = buffer_address;
      end else begin
        sram_address[half] = write_address;
      end
    end

    assign sram_write_data[half] = buffer_valid ? buffer_data : write_word;

    // buffer checks
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(buffer_valid && read_here && write_here));
        assert (!(buffer_valid && read_here && buffer_address == request_address));
      end
    end
  end

  // lanes 0 to 3
  agg_sram_bank u_sram_lo (
    .clk        (clk),
    .enable     (sram_enable[0]),
    .write      (sram_write[0]),
    .address    (sram_address[0]),
    .write_data (sram_write_data[0]),
    .read_data  (sram_read_data[0])
  );

  // lanes 4 to 7
  agg_sram_bank u_sram_hi (
    .clk        (clk),
    .enable     (sram_enable[1]),
    .write      (sram_write[1]),
    .address    (sram_address[1]),
    .write_data (sram_write_data[1]),
    .read_data  (sram_read_data[1])
  );

  // ----------------------------------------------------------------
  // Read data register
  // ----------------------------------------------------------------

  logic read_done;
  logic capture_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= request_valid;
    end
  end

  agg_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  if (LANES == 8) begin : g_capture_full
    always_ff @(posedge capture_clk) begin
      read_data <= {sram_read_data[1], sram_read_data[0]};
    end
  end else begin : g_capture_split
    logic read_done_half;

    always_ff @(posedge clk) begin
      read_done_half <= request_half;
    end

    always_ff @(posedge capture_clk) begin
      read_data <= read_done_half ? sram_read_data[1] : sram_read_data[0];
    end
  end

endmodule
