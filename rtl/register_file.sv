// Ring registers of the interface map, with the status, interrupt and straps.
// A write applies at the end of its request cycle and the read data is taken
// in the next cycle, so a response shows the value after the command. Sticky
// status bits are set by hardware in the cycle that a write of 1 clears them.
module register_file #(
  parameter int AA_PER_LANE = 2
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      request,
  input  logic                      request_write,
  input  logic [6:0]                request_address,
  input  logic [31:0]               request_write_data,
  output logic [31:0]               request_read_data,
  input  logic [6:0]                strap,
  input  logic                      frame_start,
  input  logic                      fifo_overflow,
  input  logic                      fifo_underflow,
  input  logic                      queue_overflow,
  input  logic                      packet_dropped,
  input  logic                      packet_truncated,
  input  logic                      packet_closed,
  input  logic                      bist_pending,
  input  logic                      bist_busy,
  input  logic                      bist_done,
  input  logic                      bist_failed,
  input  logic [11:0]               bist_fail_map,
  output logic                      bist_request,
  output logic                      rx_enable,
  output logic [39:0]               channel_enable,
  output logic [AA_PER_LANE*32-1:0] aa_address,
  output logic [AA_PER_LANE*24-1:0] aa_crc_init,
  output logic [AA_PER_LANE-1:0]    aa_enable,
  output logic [AA_PER_LANE*2-1:0]  aa_max_errors,
  output logic                      irq
);

  localparam logic [6:0] ADDRESS_ID = 7'h00;
  localparam logic [6:0] ADDRESS_CONTROL = 7'h01;
  localparam logic [6:0] ADDRESS_STATUS = 7'h02;
  localparam logic [6:0] ADDRESS_IRQ_MASK = 7'h03;
  localparam logic [6:0] ADDRESS_STRAPS = 7'h04;
  localparam logic [6:0] ADDRESS_BIST_FAIL = 7'h05;
  localparam logic [6:0] ADDRESS_CHANNEL_EN0 = 7'h06;
  localparam logic [6:0] ADDRESS_CHANNEL_EN1 = 7'h07;
  localparam logic [6:0] ADDRESS_PACKETS = 7'h08;
  localparam logic [6:0] ADDRESS_TABLE = 7'h10;
  localparam logic [31:0] CHIP_ID = 32'h424C5201;

  // Decode
  logic write;
  logic table_open;
  logic control_rx_enable;

  assign write = request && request_write;
  assign table_open = !control_rx_enable;

  // Control

  assign bist_request = write && request_address == ADDRESS_CONTROL && request_write_data[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_rx_enable <= 1'b0;
    end else if (write && request_address == ADDRESS_CONTROL) begin
      control_rx_enable <= request_write_data[0];
    end
  end

  // Reception is held off from a BIST request until BIST has finished
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_enable <= 1'b0;
    end else begin
      rx_enable <= control_rx_enable && !bist_pending && !bist_busy && !bist_request;
    end
  end

  // Status
  logic [6:0] status_set;
  logic [6:0] status_clear;
  logic [6:0] status;
  logic [6:0] since_frame;
  logic       rx_active;

  assign status_set = {bist_failed, bist_done, packet_truncated, packet_dropped, queue_overflow, fifo_underflow,
                       fifo_overflow};
  assign status_clear = write && request_address == ADDRESS_STATUS ? request_write_data[6:0] : 7'd0;
  assign rx_active = !since_frame[6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= '0;
      since_frame <= 7'd64;
    end else begin
      status <= (status & ~status_clear) | status_set;
      if (frame_start) begin
        since_frame <= '0;
      end else if (!since_frame[6]) begin
        since_frame <= since_frame + 7'd1;
      end
    end
  end

  // Interrupt
  logic [7:0] irq_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_mask <= '0;
      irq <= 1'b0;
    end else begin
      if (write && request_address == ADDRESS_IRQ_MASK) begin
        irq_mask <= request_write_data[7:0];
      end
      irq <= |({1'b0, status} & irq_mask);
    end
  end

  // Straps, sampled in the first cycle after reset
  logic [6:0] strap_sync;
  logic [6:0] straps;
  logic       straps_held;

  blerx_sync #(
    .WIDTH(7),
    .STAGES(2)
  ) u_strap_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(strap),
    .q(strap_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      straps_held <= 1'b0;
    end else begin
      straps_held <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!straps_held) begin
      straps <= strap_sync;
    end
  end

  // Channel enables
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_enable <= '1;
    end else if (write && table_open) begin
      if (request_address == ADDRESS_CHANNEL_EN0) begin
        channel_enable[31:0] <= request_write_data;
      end
      if (request_address == ADDRESS_CHANNEL_EN1) begin
        channel_enable[39:32] <= request_write_data[7:0];
      end
    end
  end

  // Packet count
  logic [15:0] packets;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packets <= '0;
    end else if (packet_closed) begin
      packets <= packets + 16'd1;
    end
  end

  // Access address table
  // A written limit of 3 is stored as 2, so that the field reads back the
  // limit that the lanes apply.
  logic [1:0] write_max_errors;

  assign write_max_errors = request_write_data[25] ? 2'd2 : request_write_data[25:24];

  logic [31:0] table_address [AA_PER_LANE];
  logic [23:0] table_crc_init [AA_PER_LANE];
  logic        table_enable [AA_PER_LANE];
  logic [1:0]  table_max_errors [AA_PER_LANE];

  for (genvar entry = 0; entry < AA_PER_LANE; entry++) begin : g_table
    localparam logic [6:0] ADDRESS_ENTRY = ADDRESS_TABLE + 7'(2 * entry);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        table_address[entry] <= '0;
        table_crc_init[entry] <= '0;
        table_enable[entry] <= 1'b0;
        table_max_errors[entry] <= 2'd2;
      end else if (write && table_open) begin
        if (request_address == ADDRESS_ENTRY) begin
          table_address[entry] <= request_write_data;
        end
        if (request_address == ADDRESS_ENTRY + 7'd1) begin
          table_crc_init[entry] <= request_write_data[23:0];
          table_enable[entry] <= request_write_data[31];
          table_max_errors[entry] <= write_max_errors;
        end
      end
    end

    assign aa_address[entry*32+:32] = table_address[entry];
    assign aa_crc_init[entry*24+:24] = table_crc_init[entry];
    assign aa_enable[entry] = table_enable[entry];
    assign aa_max_errors[entry*2+:2] = table_max_errors[entry];
  end

  // Read
  logic [31:0] table_read;

  always_comb begin
    table_read = '0;
    for (int entry = 0; entry < AA_PER_LANE; entry++) begin
      if (request_address == ADDRESS_TABLE + 7'(2 * entry)) begin
        table_read = table_address[entry];
      end
      if (request_address == ADDRESS_TABLE + 7'(2 * entry + 1)) begin
        table_read = {table_enable[entry], 5'd0, table_max_errors[entry], table_crc_init[entry]};
      end
    end
  end

  always_comb begin
    case (request_address)
      ADDRESS_ID: request_read_data = CHIP_ID;
      ADDRESS_CONTROL: request_read_data = {30'd0, bist_pending || bist_busy, control_rx_enable};
      ADDRESS_STATUS: request_read_data = {21'd0, rx_active, bist_pending, bist_busy, 1'b0, status};
      ADDRESS_IRQ_MASK: request_read_data = {24'd0, irq_mask};
      ADDRESS_STRAPS: request_read_data = {25'd0, straps};
      ADDRESS_BIST_FAIL: request_read_data = {20'd0, bist_fail_map};
      ADDRESS_CHANNEL_EN0: request_read_data = channel_enable[31:0];
      ADDRESS_CHANNEL_EN1: request_read_data = {24'd0, channel_enable[39:32]};
      ADDRESS_PACKETS: request_read_data = {16'd0, packets};
      default: request_read_data = table_read;
    endcase
  end

endmodule
