// -----------------------------------------------------------------------------
// ahb_slave.sv    AHB-Lite slave with command wait
// -----------------------------------------------------------------------------

module ahb_slave (
  input  logic          hclk,
  input  logic          hresetn,
  input  logic          scan_en,

  // AHB-Lite
  input  logic          hsel,
  input  logic [11:0]   haddr,
  input  logic [1:0]    htrans,
  input  logic          hwrite,
  input  logic [2:0]    hsize,
  input  logic [31:0]   hwdata,
  input  logic          hready,
  output logic          hreadyout,
  output logic          hresp,
  output logic [31:0]   hrdata,

  // Register file
  output logic [9:0]    reg_read_address,
  input  logic [31:0]   reg_read_data,
  output logic          reg_write_enable,
  output logic [9:0]    reg_write_address,
  output logic [3:0]    reg_write_strobe,
  output logic [31:0]   reg_write_data,

  // Command handshake
  output logic          cmd_req,
  output logic [3:0]    cmd_bits,
  input  logic          cmd_done,
  input  logic          cmd_error
);

  localparam logic [9:0] ADDRESS_CMD = 10'h00C;

  typedef enum logic [2:0] {
    IDLE,
    COMMAND_DATA,
    COMMAND_WAIT,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  state_t        state;
  state_t        state_next;
  logic          accept;
  logic          accept_command;
  logic [3:0]    address_strobe;
  logic          transfer_enable;
  logic          transfer_clock;
  logic          command_nonzero;
  logic          sequential_unused;

  // ---------------------------------------------------------------------------
  // Address phase
  // ---------------------------------------------------------------------------

  assign accept           = hsel && hready && htrans[1];
  assign accept_command   = accept && hwrite && (haddr[11:2] == ADDRESS_CMD);
  assign reg_read_address = haddr[11:2];

  // SEQ and NONSEQ are served alike
  assign sequential_unused = htrans[0];

  // Byte lanes, little endian
  always_comb begin
    case (hsize)
      3'd0    : address_strobe = 4'b0001 << haddr[1:0];
      3'd1    : address_strobe = haddr[1] ? 4'b1100 : 4'b0011;
      default : address_strobe = 4'b1111;
    endcase
  end

  // Data phase registers, clocked in reset too so that hrdata takes its reset value without a reset edge
  assign transfer_enable = accept || !hresetn;

  clock_gate u_transfer_gate (
    .clk          (hclk),
    .enable       (transfer_enable),
    .test_enable  (scan_en),
    .gclk         (transfer_clock)
  );

  // Read data is taken in the address phase, so hrdata leaves a register
  always_ff @(posedge transfer_clock or negedge hresetn) begin
    if (!hresetn) begin
      hrdata <= 32'd0;
    end else begin
      hrdata <= reg_read_data;
    end
  end

  // Qualified by reg_write_enable or the command state
  always_ff @(posedge transfer_clock) begin
    reg_write_address <= haddr[11:2];
    reg_write_strobe  <= address_strobe;
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      reg_write_enable <= 1'b0;
    end else begin
      reg_write_enable <= accept && hwrite && !accept_command;
    end
  end

  assign reg_write_data = hwdata;

  // ---------------------------------------------------------------------------
  // Command and response
  // ---------------------------------------------------------------------------

  assign cmd_bits        = hwdata[3:0] & {4{reg_write_strobe[0]}};
  assign command_nonzero = |cmd_bits;
  assign cmd_req         = (state == COMMAND_DATA) && command_nonzero;

  // hreadyout is a register, so every CMD write waits one cycle for its data before the value is known
  always_comb begin
    state_next = state;
    case (state)
      COMMAND_DATA       : begin
        if (!command_nonzero) begin
          state_next = IDLE;
        end else if (cmd_error) begin
          state_next = ERROR_FIRST;
        end else begin
          state_next = COMMAND_WAIT;
        end
      end
      COMMAND_WAIT       : begin
        if (cmd_error) begin
          state_next = ERROR_FIRST;
        end else if (cmd_done) begin
          state_next = IDLE;
        end
      end
      ERROR_FIRST        : state_next = ERROR_SECOND;
      default            : state_next = accept_command ? COMMAND_DATA : IDLE;
    endcase
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state     <= IDLE;
      hreadyout <= 1'b1;
      hresp     <= 1'b0;
    end else begin
      state     <= state_next;
      hreadyout <= !(state_next inside {COMMAND_DATA, COMMAND_WAIT, ERROR_FIRST});
      hresp     <= state_next inside {ERROR_FIRST, ERROR_SECOND};
    end
  end

  // ---------------------------------------------------------------------------
  // Protocol rules
  // ---------------------------------------------------------------------------

  error_takes_two_cycles : assert property (
    @(posedge hclk) disable iff (!hresetn)
    hresp && !hreadyout |=> hresp && hreadyout
  );

  error_second_follows_first : assert property (
    @(posedge hclk) disable iff (!hresetn)
    hresp && hreadyout |-> $past(hresp && !hreadyout)
  );

  command_request_is_pulse : assert property (
    @(posedge hclk) disable iff (!hresetn)
    cmd_req |=> !cmd_req
  );

endmodule
