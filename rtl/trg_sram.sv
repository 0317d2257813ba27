module trg_sram
  import trg_pkg::*;
(
  input  logic                    clock,
  input  logic                    hold,
  input  logic                    enable,
  input  logic                    write,
  input  logic [POINTER_BITS-1:0] address,
  input  logic [ENTRY_BITS-1:0]   write_data,
  output logic [ENTRY_BITS-1:0]   read_data
);

  // while hold is high the macro is neither enabled nor written, so that its contents survive a core reset
  fakeram_256x128 memory (
    .clk(clock),
    .ce_in(enable & ~hold),
    .we_in(write & ~hold),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
