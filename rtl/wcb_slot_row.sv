// One slot row: data and check macros, the row clock gate, the row-local
// registers and the row's stage of its channel's read bus.

// Synthesis keeps every row a module, so that the read bus stays one
// AND-OR per bit in each row of a channel and never joins the rows of another
// channel: the rows of a channel face each other across it, and no wire
// crosses a macro column below the partition's north band.
(* keep_hierarchy *)
module wcb_slot_row #(
  parameter bit FIRST_IN_CHANNEL = 1'b0   // the first row of its channel has no read bus coming in
) (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         reset,
  input  logic         write_select,
  input  logic [7:0]   write_address,
  input  logic [255:0] write_data,
  input  logic [31:0]  write_check,
  input  logic         read_select,
  input  logic [7:0]   read_address,
  input  logic [255:0] read_bus_data_in, // inverted read bus from the channel's first row, unused in that row
  input  logic [31:0]  read_bus_check_in,
  output logic [255:0] read_bus_data,    // first row: inverted bus to the second; second row: bus towards the north band
  output logic [31:0]  read_bus_check
);

  // ROW CLOCK
  // The gate opens for the edge that loads the input registers, the edge of
  // the macro access, the edge that captures the read data and the edge
  // after it, which clears the output register again.
  logic gated_clk;
  logic access_q;        // macro access at the next edge
  logic write_q;
  logic capture_q;       // read data to capture at the next edge
  logic shown_q;         // output register holds a beat
  logic gate_enable;

  assign gate_enable = write_select || read_select || access_q || capture_q || shown_q || reset;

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
      shown_q   <= 1'b0;
    end else begin
      access_q  <= write_select || read_select;
      write_q   <= write_select;
      capture_q <= access_q && !write_q;
      shown_q   <= capture_q;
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
  // The register holds the captured beat for one cycle and zeros otherwise,
  // so it drives the channel's read bus without a gate. The channel's first
  // row drives the bus inverted, straight from the flops' inverted outputs,
  // and the second row ORs its own beat into it and drives it true towards
  // the north band, so each channel sends one bus north.
  logic [255:0] read_data;
  logic [31:0]  read_check;

  always_ff @(posedge gated_clk) begin
    read_data  <= capture_q ? macro_data  : '0;
    read_check <= capture_q ? macro_check : '0;
  end

  if (FIRST_IN_CHANNEL) begin : g_first
    assign read_bus_data  = ~read_data;
    assign read_bus_check = ~read_check;
  end else begin : g_second
    assign read_bus_data  = ~read_bus_data_in  | read_data;
    assign read_bus_check = ~read_bus_check_in | read_check;
  end

endmodule
