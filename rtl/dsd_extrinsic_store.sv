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

  // reads fall in odd window offsets and writes in even ones, so they never meet
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(read && write));
    end
  end

  assign write_idle = ~write;

  // banks: bank 0 holds positions with bit 1 clear
  logic [1:0] read_done;
  logic [1:0][127:0] bank_rdata;
  logic [1:0] capture_clk;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic bank_read;
    logic bank_write;

    assign bank_read = read & (read_bank == bank);
    assign bank_write = write & (write_bank == bank);

    dsd_sram_256x128 u_ram (
      .clk  (clk),
      .ce   (bank_read | bank_write),
      .we   (bank_write),
      .addr (bank_read ? read_address : write_address),
      .wdata(write_word),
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
