// Zone table of eight SRAMs shared by the loader and the register port.
`default_nettype none

module sova_table (
  input  wire              clk,
  input  wire              read_enable,
  input  wire  [7:0]       read_address,
  output logic [7:0][63:0] read_data,
  input  wire              access_request,
  input  wire              access_write,
  input  wire  [10:0]      access_word,
  input  wire  [63:0]      access_wdata,
  output logic             access_grant,
  output logic [63:0]      access_rdata
);

  // REGISTER PORT
  // The loader wins, and a register access waits until the loader leaves the SRAMs idle. The access word is held
  // until the read data has been taken, so the bank select needs no register.
  assign access_grant = access_request & ~read_enable;
  assign access_rdata = read_data[access_word[2:0]];

  // SRAM BANKS
  for (genvar bank = 0; bank < 8; bank++) begin : u_bank
    logic       selected;
    logic       ce;
    logic       we;
    logic [7:0] address;

    assign selected = access_grant & (access_word[2:0] == 3'(bank));
    assign ce = read_enable | selected;
    assign we = selected & access_write;
    assign address = read_enable ? read_address : access_word[10:3];

    sova_sram u_sram (
      .clk   (clk),
      .ce    (ce),
      .we    (we),
      .addr  (address),
      .wdata (access_wdata),
      .rdata (read_data[bank])
    );
  end

endmodule

`default_nettype wire
