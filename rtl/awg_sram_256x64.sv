// Playback memory bank: one 256x64 single-port SRAM macro.
module awg_sram_256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic macro_enable;

  // Held off during scan shift, when the address and write strobe toggle at random
  assign macro_enable = chip_enable & ~scan_en;

  fakeram_256x64 u_ram (
    .clk     (clk),
    .ce_in   (macro_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
