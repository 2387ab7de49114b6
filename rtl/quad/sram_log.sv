// Event log SRAM wrapper
module sram_log (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic        ram_enable;
  logic        ram_write;
  logic [7:0]  ram_address;
  logic [63:0] ram_write_data;
  logic [63:0] ram_read_data;

  // Register the macro inputs
  // No reset here: the enable follows the caller's reset-cleared enable within one cycle.
  always_ff @(posedge clk) begin
    ram_enable <= enable;
    ram_write <= write;
    ram_address <= address;
    ram_write_data <= write_data;
  end

  fakeram_256x64 u_ram (
    .clk     (clk),
    .ce_in   (ram_enable),
    .we_in   (ram_write),
    .addr_in (ram_address),
    .wd_in   (ram_write_data),
    .rd_out  (ram_read_data)
  );

  // Register the macro output in the cycle after a read
  // It is valid only then, and the arbiter takes it only in the cycle after. The enable is registered, so
  // that it reaches the clock gate early.
  logic output_valid;

  always_ff @(posedge clk) begin
    output_valid <= ram_enable & ~ram_write;
  end

  always_ff @(posedge clk) begin
    if (output_valid) begin
      read_data <= ram_read_data;
    end
  end

endmodule
