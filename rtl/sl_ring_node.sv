module sl_ring_node
  import sl_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ring_in_frame,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_frame,
  output logic [7:0]  ring_out_data,

  output logic        ring_request,
  output logic        ring_write,
  output logic [15:0] ring_address,
  output logic [31:0] ring_write_data,
  input  logic        core_ack,
  input  logic        core_error,
  input  logic [31:0] core_read_data,
  input  logic        core_ready
);

  // byte count of a frame that has run past its ninth byte or started
  // before the reset, which is neither executed nor forwarded
  localparam logic [3:0] PAST_END = 4'd9;

  logic            ack_sync;
  logic            ready_sync;
  logic [3:0]      byte_count;
  logic            selected;
  logic            accepted;
  logic            fetching;
  logic [3:0]      outcome;
  logic [3:0][7:0] read_data;

  logic       hop_byte;
  logic       command_byte;
  logic       status_byte;
  logic       frame_end;
  logic       handoff_load;
  logic       fetch_load;
  logic [3:0] command;
  logic       access_command;
  logic       handshake_idle;
  logic       take;
  logic [3:0] status;
  logic [7:0] out_data;

  // core handshake synchronizers
  sl_sync u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_ack),
    .q     (ack_sync)
  );

  sl_sync u_ready_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_ready),
    .q     (ready_sync)
  );

  // byte position
  assign hop_byte = ring_in_frame & (byte_count == 4'd0);
  assign command_byte = ring_in_frame & (byte_count == 4'd1);
  assign status_byte = command_byte & selected;
  assign frame_end = ~ring_in_frame & (byte_count == 4'd8);
  assign handoff_load = accepted & ring_in_frame & ~byte_count[3];
  assign fetch_load = fetching & ring_in_frame & (byte_count[3:2] == 2'b01);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_count <= PAST_END;
    end else if (!ring_in_frame) begin
      byte_count <= 4'd0;
    end else if (byte_count != PAST_END) begin
      byte_count <= byte_count + 4'd1;
    end
  end

  // command decode
  assign command = ring_in_data[3:0];
  assign access_command = (command == COMMAND_WRITE) | (command == COMMAND_READ);
  assign handshake_idle = ~ring_request & ~ack_sync;
  assign take = status_byte & access_command & handshake_idle & ready_sync;

  always_comb begin
    if (access_command) begin
      status = take ? STATUS_ACCEPTED : STATUS_REFUSED;
    end else if (command == COMMAND_FETCH) begin
      status = outcome;
    end else begin
      status = STATUS_UNKNOWN;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      selected <= 1'b0;
      fetching <= 1'b0;
      accepted <= 1'b0;
    end else begin
      if (hop_byte) begin
        selected <= ring_in_data == 8'd0;
      end

      if (command_byte) begin
        fetching <= selected & (command == COMMAND_FETCH);
      end

      if (!ring_in_frame) begin
        accepted <= 1'b0;
      end else if (command_byte) begin
        accepted <= take;
      end
    end
  end

  // forwarded byte
  // hop count 0 wraps to 255, so no later node executes the frame
  always_comb begin
    out_data = ring_in_data;
    if (hop_byte) begin
      out_data = ring_in_data - 8'd1;
    end else if (status_byte) begin
      out_data = {status, ring_in_data[3:0]};
    end else if (fetch_load) begin
      out_data = read_data[~byte_count[1:0]];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out_frame <= 1'b0;
      ring_out_data <= 8'd0;
    end else begin
      ring_out_frame <= ring_in_frame & (byte_count != PAST_END);
      ring_out_data <= out_data;
    end
  end

  // hand-off registers
  always_ff @(posedge clk) begin
    if (take) begin
      ring_write <= command == COMMAND_WRITE;
    end

    if (handoff_load) begin
      {ring_address, ring_write_data} <= {ring_address[7:0], ring_write_data, ring_in_data};
    end
  end

  // request and outcome
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_request <= 1'b0;
      outcome <= STATUS_NONE;
    end else if (ring_request & ack_sync) begin
      ring_request <= 1'b0;
      outcome <= core_error ? STATUS_ERROR : STATUS_DONE;
    end else if (ring_request & ~ready_sync) begin
      ring_request <= 1'b0;
      outcome <= STATUS_ABORTED;
    end else if (frame_end & accepted) begin
      ring_request <= ready_sync;
      outcome <= ready_sync ? STATUS_BUSY : STATUS_ABORTED;
    end
  end

  // read data register
  always_ff @(posedge clk) begin
    if (ring_request & ack_sync & ~ring_write) begin
      read_data <= core_read_data;
    end
  end

endmodule
