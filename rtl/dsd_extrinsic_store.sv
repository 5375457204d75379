module dsd_extrinsic_store
  import dsd_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_enable,

  input  logic                   read,
  input  logic                   read_bank,
  input  logic [7:0]             read_address,
  output logic [1:0][127:0]      read_word,

  input  logic                   write,
  input  logic                   write_bank,
  input  logic [7:0]             write_address,
  input  logic [127:0]           write_word,
  output logic                   write_idle
);

  // write buffer: two entries, the prior read has priority
  logic [1:0] buffer_valid;
  logic [1:0] buffer_bank;
  logic [1:0][7:0] buffer_address;
  logic [1:0][127:0] buffer_word;
  logic buffer_write;
  logic buffer_read;
  logic [1:0] buffer_clk;

  logic head_valid;
  logic head_bank;
  logic [7:0] head_address;
  logic [127:0] head_word;
  logic head_from_buffer;
  logic head_go;
  logic push;

  assign head_from_buffer = buffer_valid[buffer_read];
  assign head_valid = head_from_buffer | write;
  assign head_bank = head_from_buffer ? buffer_bank[buffer_read] : write_bank;
  assign head_address = head_from_buffer ? buffer_address[buffer_read] : write_address;
  assign head_word = head_from_buffer ? buffer_word[buffer_read] : write_word;
  assign head_go = head_valid & ~(read & (read_bank == head_bank));
  assign push = write & ~(head_go & ~head_from_buffer);
  assign write_idle = ~(|buffer_valid) & ~write;

  for (genvar entry = 0; entry < 2; entry++) begin : g_buffer
    dsd_clock_gate u_gate (
      .clk        (clk),
      .enable     ((push & (buffer_write == entry)) | rst),
      .test_enable(test_enable),
      .gated_clk  (buffer_clk[entry])
    );

    logic bank;
    logic [7:0] address;
    logic [127:0] word;

    always_ff @(posedge buffer_clk[entry]) begin
      bank <= write_bank;
      address <= write_address;
      word <= write_word;
    end

    assign buffer_bank[entry] = bank;
    assign buffer_address[entry] = address;
    assign buffer_word[entry] = word;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_valid <= '0;
      buffer_write <= 1'b0;
      buffer_read <= 1'b0;
    end else begin
      if (push) begin
        buffer_valid[buffer_write] <= 1'b1;
        buffer_write <= ~buffer_write;
      end
      if (head_go && head_from_buffer) begin
        buffer_valid[buffer_read] <= 1'b0;
        buffer_read <= ~buffer_read;
      end
    end
  end

  // banks: bank 0 holds positions with bit 1 clear
  logic [1:0] read_done;
  logic [1:0][127:0] bank_rdata;
  logic [1:0] capture_clk;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic bank_read;
    logic bank_write;

    assign bank_read = read & (read_bank == bank);
    assign bank_write = head_go & (head_bank == bank);

    dsd_sram_256x128 u_ram (
      .clk  (clk),
      .ce   (bank_read | bank_write),
      .we   (bank_write),
      .addr (bank_read ? read_address : head_address),
      .wdata(head_word),
      .rdata(bank_rdata[bank])
    );

    always_ff @(posedge clk) begin
      if (rst) begin
        read_done[bank] <= 1'b0;
      end else begin
        read_done[bank] <= bank_read;
      end
    end

    dsd_clock_gate u_capture_gate (
      .clk        (clk),
      .enable     (read_done[bank] | rst),
      .test_enable(test_enable),
      .gated_clk  (capture_clk[bank])
    );

    logic [127:0] captured;

    always_ff @(posedge capture_clk[bank]) begin
      captured <= bank_rdata[bank];
    end

    assign read_word[bank] = captured;
  end

endmodule
