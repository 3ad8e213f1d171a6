// -----------------------------------------------------------------------------
// line_buffer_control.sv    ping-pong fill, ownership and bank read path
// -----------------------------------------------------------------------------

module line_buffer_control
  import csi2_pec_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  input  logic [63:0]                     fill_data,
  input  logic                            fill_valid,
  input  logic                            fill_last,
  output logic                            fill_ready,

  output logic                            avail,
  input  logic                            take,
  input  logic                            release_buffer,
  input  logic                            rd_en,
  input  logic [WORD_ADDR_BITS-1:0]       rd_addr,
  output logic [63:0]                     rd_data,

  output logic                            overflow_flag,
  input  logic                            clear,

  output logic [3:0]                      bank_enable,
  output logic [1:0]                      buffer_write,
  output logic [1:0]                      buffer_read,
  output logic [1:0][BANK_ADDR_BITS-1:0]  buffer_address,
  output logic [1:0][63:0]                buffer_write_data,
  input  logic [3:0][63:0]                bank_read_data
);

  localparam int BANK_SELECT = BANK_ADDR_BITS;
  localparam int LINE_FULL   = WORD_ADDR_BITS;

  // ---------------------------------------------------------------------------
  // Fill port registers
  // ---------------------------------------------------------------------------

  logic        ready_q;
  logic        fill_handshake;
  logic        line_end;
  logic        port_clock;
  logic        port_valid_q;
  logic        port_last_q;
  logic [63:0] port_data_q;

  assign fill_handshake = fill_valid & ready_q;
  assign line_end       = fill_handshake & fill_last;

  clock_gate u_port_clock_gate (
    .clk         (clk),
    .enable      (fill_handshake),
    .test_enable (scan_en),
    .gclk        (port_clock)
  );

  always_ff @(posedge port_clock) begin
    port_data_q <= fill_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid_q <= 1'b0;
      port_last_q  <= 1'b0;
    end else begin
      port_valid_q <= fill_handshake;
      port_last_q  <= fill_last;
    end
  end

  // ---------------------------------------------------------------------------
  // Buffer ownership
  // ---------------------------------------------------------------------------

  logic       fill_pointer;
  logic       read_pointer;
  logic       held;
  logic [1:0] filled;
  logic [1:0] complete;
  logic [1:0] channel_last_q;
  logic [1:0] released;
  logic [1:0] filled_next;
  logic [1:0] complete_next;
  logic       fill_pointer_next;

  // Next state
  always_comb begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      released[buffer]      = release_buffer & (read_pointer == 1'(buffer));
      filled_next[buffer]   = (filled[buffer] | (line_end & (fill_pointer == 1'(buffer)))) & ~released[buffer];
      complete_next[buffer] = (complete[buffer] | channel_last_q[buffer]) & ~released[buffer];
    end
  end

  assign fill_pointer_next = fill_pointer ^ line_end;

  // A line is filled at its last handshake, so ready drops before a word of
  // the next line can be taken. It is complete only once its last word has
  // left the channel stage, so no read can meet a write still in flight.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q      <= 1'b0;
      fill_pointer <= 1'b0;
      read_pointer <= 1'b0;
      held         <= 1'b0;
      filled       <= 2'b00;
      complete     <= 2'b00;
    end else begin
      ready_q      <= ~filled_next[fill_pointer_next];
      fill_pointer <= fill_pointer_next;
      read_pointer <= read_pointer ^ release_buffer;
      held         <= (held | take) & ~release_buffer;
      filled       <= filled_next;
      complete     <= complete_next;
    end
  end

  assign fill_ready = ready_q;
  assign avail      = complete[read_pointer] & ~held;

  // ---------------------------------------------------------------------------
  // Word address and overflow
  // ---------------------------------------------------------------------------

  logic [WORD_ADDR_BITS:0] word_address;
  logic                    port_buffer;
  logic                    port_write;
  logic                    port_drop;

  // Buffer of the port word, from before its own line end
  assign port_buffer = fill_pointer ^ port_last_q;
  assign port_write  = port_valid_q & ~word_address[LINE_FULL];
  assign port_drop   = port_valid_q & word_address[LINE_FULL];

  // Stops at 1,024 until the line ends
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_address <= '0;
    end else if (port_valid_q & port_last_q) begin
      word_address <= '0;
    end else if (port_write) begin
      word_address <= word_address + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_flag <= 1'b0;
    end else if (clear) begin
      overflow_flag <= 1'b0;
    end else if (port_drop) begin
      overflow_flag <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Bank channel registers
  // ---------------------------------------------------------------------------

  logic [1:0]                     write_request;
  logic [1:0]                     read_request;
  logic [1:0]                     channel_clock;
  logic [1:0][1:0]                channel_enable_q;
  logic [1:0]                     channel_write_q;
  logic [1:0][BANK_ADDR_BITS-1:0] channel_address_q;
  logic [1:0][63:0]               channel_data_q;

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_channel

    assign write_request[buffer] = port_write & (port_buffer == 1'(buffer));
    assign read_request[buffer]  = rd_en & (read_pointer == 1'(buffer));

    clock_gate u_channel_clock_gate (
      .clk         (clk),
      .enable      (write_request[buffer] | read_request[buffer]),
      .test_enable (scan_en),
      .gclk        (channel_clock[buffer])
    );

    // Address and data
    always_ff @(posedge channel_clock[buffer]) begin
      channel_address_q[buffer] <= write_request[buffer] ? word_address[BANK_ADDR_BITS-1:0] : rd_addr[BANK_ADDR_BITS-1:0];
      channel_data_q[buffer]    <= port_data_q;
    end

    // Bank enables, direction and line end
    // A write wins the channel, so a stray read can never enable the other
    // bank while the shared write strobe is high.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        channel_enable_q[buffer] <= 2'b00;
        channel_write_q[buffer]  <= 1'b0;
        channel_last_q[buffer]   <= 1'b0;
      end else begin
        channel_write_q[buffer] <= write_request[buffer];
        if (write_request[buffer]) begin
          channel_enable_q[buffer][0] <= ~word_address[BANK_SELECT];
          channel_enable_q[buffer][1] <= word_address[BANK_SELECT];
        end else begin
          channel_enable_q[buffer][0] <= read_request[buffer] & ~rd_addr[BANK_SELECT];
          channel_enable_q[buffer][1] <= read_request[buffer] & rd_addr[BANK_SELECT];
        end
        channel_last_q[buffer] <= port_valid_q & port_last_q & (port_buffer == 1'(buffer));
      end
    end

    assign bank_enable[2*buffer]      = channel_enable_q[buffer][0];
    assign bank_enable[2*buffer+1]    = channel_enable_q[buffer][1];
    assign buffer_write[buffer]       = channel_write_q[buffer];
    assign buffer_read[buffer]        = ~channel_write_q[buffer];
    assign buffer_address[buffer]     = channel_address_q[buffer];
    assign buffer_write_data[buffer]  = channel_data_q[buffer];

    never_read_and_write_one_buffer : assert property (
      @(posedge clk) disable iff (!rst_n)
      !(write_request[buffer] && read_request[buffer])
    );

  end

  // ---------------------------------------------------------------------------
  // Read data muxes
  // ---------------------------------------------------------------------------

  logic [2:0]       read_buffer_delay;
  logic [2:0]       read_bank_delay;
  logic [1:0][63:0] buffer_read_data;

  // Select follows the data through channel, macro and output register
  always_ff @(posedge clk) begin
    read_buffer_delay <= {read_buffer_delay[1:0], read_pointer};
    read_bank_delay   <= {read_bank_delay[1:0], rd_addr[BANK_SELECT]};
  end

  assign buffer_read_data[0] = read_bank_delay[2] ? bank_read_data[1] : bank_read_data[0];
  assign buffer_read_data[1] = read_bank_delay[2] ? bank_read_data[3] : bank_read_data[2];
  assign rd_data             = read_buffer_delay[2] ? buffer_read_data[1] : buffer_read_data[0];

  // ---------------------------------------------------------------------------
  // Consumer protocol
  // ---------------------------------------------------------------------------

  take_only_when_avail : assert property (
    @(posedge clk) disable iff (!rst_n)
    take |-> avail
  );

  release_only_taken_or_avail : assert property (
    @(posedge clk) disable iff (!rst_n)
    release_buffer |-> (held || avail)
  );

endmodule
