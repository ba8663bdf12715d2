// One slot row: data and check macros, the row clock gate and the row-local registers.
module wcb_slot_row (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         reset,
  input  logic         write_select,
  input  logic [7:0]   write_address,
  input  logic [255:0] write_data,
  input  logic [31:0]  write_check,
  input  logic         read_select,
  input  logic [7:0]   read_address,
  output logic [255:0] read_data,
  output logic [31:0]  read_check
);

  // ROW CLOCK
  // The gate opens for the edge that loads the input registers, the edge of
  // the macro access and the edge that captures the read data.
  logic gated_clk;
  logic access_q;        // macro access at the next edge
  logic write_q;
  logic capture_q;       // read data to capture at the next edge
  logic gate_enable;

  assign gate_enable = write_select || read_select || access_q || capture_q || reset;

  wcb_clock_gate u_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // INPUT REGISTERS
  logic [7:0]   address_q;
  logic [255:0] data_q;
  logic [31:0]  check_q;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      access_q  <= 1'b0;
      write_q   <= 1'b0;
      capture_q <= 1'b0;
    end else begin
      access_q  <= write_select || read_select;
      write_q   <= write_select;
      capture_q <= access_q && !write_q;
    end
  end

  always_ff @(posedge gated_clk) begin
    address_q <= write_select ? write_address : read_address;
    data_q    <= write_data;
    check_q   <= write_check;
  end

  // MACROS
  logic [255:0] macro_data;
  logic [31:0]  macro_check;

  wcb_sram_256x128 u_data_lo (
    .clk   (gated_clk),
    .ce    (access_q),
    .we    (write_q),
    .addr  (address_q),
    .wdata (data_q[127:0]),
    .rdata (macro_data[127:0])
  );

  wcb_sram_256x128 u_data_hi (
    .clk   (gated_clk),
    .ce    (access_q),
    .we    (write_q),
    .addr  (address_q),
    .wdata (data_q[255:128]),
    .rdata (macro_data[255:128])
  );

  wcb_sram_256x32 u_check (
    .clk   (gated_clk),
    .ce    (access_q),
    .we    (write_q),
    .addr  (address_q),
    .wdata (check_q),
    .rdata (macro_check)
  );

  // OUTPUT REGISTER
  always_ff @(posedge gated_clk) begin
    read_data  <= macro_data;
    read_check <= macro_check;
  end

endmodule
