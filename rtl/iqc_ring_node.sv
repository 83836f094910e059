module iqc_ring_node #(
  parameter logic [31:0] NODE_ID = 32'h49514301
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_start,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_start,
  output logic        ring_out_valid,
  input  logic        clk,
  input  logic        rst_n,
  output logic        reg_request,
  output logic        reg_write,
  output logic [7:0]  reg_address,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error
);

  localparam logic [7:0] ADDRESS_NODE_ID = 8'h00;
  localparam logic [7:0] ADDRESS_RING_DROPPED = 8'hFC;

  localparam logic [2:0] STATUS_DONE = 3'd0;
  localparam logic [2:0] STATUS_CORE_RESET = 3'd1;
  localparam logic [2:0] STATUS_NO_REGISTER = 3'd2;

  typedef enum logic [2:0] {
    RX_IDLE,
    RX_PASS_DIRECT,
    RX_PASS_DELAYED,
    RX_PENDING,
    RX_TAKE,
    RX_DROP
  } rx_mode_t;

  typedef enum logic [2:0] {
    NODE_FREE,
    NODE_DECIDE,
    NODE_ISSUE,
    NODE_WAIT,
    NODE_SETTLE,
    NODE_SEND
  } node_state_t;

  rx_mode_t    rx_mode;
  logic [2:0]  rx_index;
  node_state_t node_state;
  logic [2:0]  tx_index;

  logic        request;
  logic        request_write;
  logic [7:0]  request_address;
  logic [31:0] request_wdata;
  logic [2:0]  response_status;
  logic [31:0] response_data;
  logic [15:0] ring_dropped;

  logic        held_forward;
  logic        held_pending;
  logic        held_start;
  logic [7:0]  held_data;

  logic        acknowledge;
  logic [31:0] core_rdata;
  logic        core_error;
  logic        acknowledge_seen;
  logic        core_running;

  // core end and its crossings
  iqc_ring_node_core u_core (
    .clk             (clk),
    .rst_n           (rst_n),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .acknowledge     (acknowledge),
    .response_rdata  (core_rdata),
    .response_error  (core_error),
    .reg_request     (reg_request),
    .reg_write       (reg_write),
    .reg_address     (reg_address),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .reg_error       (reg_error)
  );

  iqc_sync #(
    .WIDTH (2)
  ) u_sync_core (
    .clk (ring_clk),
    .d   ({acknowledge, rst_n}),
    .q   ({acknowledge_seen, core_running})
  );

  // byte classification at the pin
  logic busy;
  logic byte_start;
  logic byte_next;
  logic hop_zero;
  logic response_second;
  logic release_held;
  logic pass_direct;
  logic pass_delayed;
  logic pending_start;
  logic drop_start;
  logic take_last;

  assign busy = (rx_mode == RX_TAKE) | (node_state != NODE_FREE);
  assign byte_start = ring_in_valid & ring_in_start;
  assign byte_next = ring_in_valid & ~ring_in_start & (rx_mode != RX_IDLE);
  assign hop_zero = ring_in_data == 8'd0;
  assign drop_start = byte_start & busy;
  assign pending_start = byte_start & ~busy & hop_zero;

  // a packet with hop count zero is a response or a request for this node,
  // and only its second byte tells which, so responses pass a cycle later
  assign response_second = byte_next & (rx_mode == RX_PENDING) & ring_in_data[7];
  assign release_held = held_forward | (held_pending & response_second);

  // a request that starts while a delayed packet still drains follows it
  // through the holding stage, so the two never overlap at ring_out
  assign pass_direct = (byte_start & ~busy & ~hop_zero & ~release_held)
                     | (byte_next & (rx_mode == RX_PASS_DIRECT));
  assign pass_delayed = (byte_start & ~busy & ~hop_zero & release_held)
                      | (byte_next & (rx_mode == RX_PASS_DELAYED))
                      | response_second;

  assign take_last = byte_next & (rx_mode == RX_TAKE) & (rx_index == 3'd6);

  // packet tracking
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      rx_mode <= RX_IDLE;
      rx_index <= 3'd0;
    end else if (byte_start) begin
      rx_index <= 3'd1;
      if (busy) begin
        rx_mode <= RX_DROP;
      end else if (!hop_zero) begin
        rx_mode <= release_held ? RX_PASS_DELAYED : RX_PASS_DIRECT;
      end else begin
        rx_mode <= RX_PENDING;
      end
    end else if (byte_next) begin
      rx_index <= rx_index + 3'd1;
      if (rx_index == 3'd6) begin
        rx_mode <= RX_IDLE;
      end else if (rx_mode == RX_PENDING) begin
        rx_mode <= ring_in_data[7] ? RX_PASS_DELAYED : RX_TAKE;
      end
    end else if (!ring_in_valid) begin
      rx_mode <= RX_IDLE;
    end
  end

  // request fields, data only
  always_ff @(posedge ring_clk) begin
    if (byte_next && rx_mode == RX_PENDING) begin
      request_write <= ring_in_data[0];
    end
    if (byte_next && rx_mode == RX_TAKE) begin
      case (rx_index)
        3'd2: request_address <= ring_in_data;
        3'd3: request_wdata[7:0] <= ring_in_data;
        3'd4: request_wdata[15:8] <= ring_in_data;
        3'd5: request_wdata[23:16] <= ring_in_data;
        3'd6: request_wdata[31:24] <= ring_in_data;
        default: ;
      endcase
    end
  end

  // holding stage for delayed packets
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      held_forward <= 1'b0;
      held_pending <= 1'b0;
    end else begin
      held_forward <= pass_delayed;
      held_pending <= pending_start;
    end
  end

  always_ff @(posedge ring_clk) begin
    held_start <= ring_in_start;
    held_data <= ring_in_data;
  end

  // access sequence
  logic local_address;
  logic clear_dropped;

  assign local_address = (request_address == ADDRESS_NODE_ID) | (request_address == ADDRESS_RING_DROPPED);
  assign clear_dropped = (node_state == NODE_DECIDE) & request_write & (request_address == ADDRESS_RING_DROPPED);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      node_state <= NODE_FREE;
      tx_index <= 3'd0;
      request <= 1'b0;
      response_status <= STATUS_DONE;
    end else begin
      case (node_state)
        NODE_FREE: begin
          if (take_last) begin
            node_state <= NODE_DECIDE;
          end
        end
        NODE_DECIDE: begin
          if (local_address) begin
            response_status <= STATUS_DONE;
            node_state <= NODE_SEND;
          end else if (!core_running) begin
            response_status <= STATUS_CORE_RESET;
            node_state <= NODE_SEND;
          end else begin
            node_state <= NODE_ISSUE;
          end
        end
        NODE_ISSUE: begin
          if (!acknowledge_seen) begin
            request <= 1'b1;
            node_state <= NODE_WAIT;
          end
        end
        NODE_WAIT: begin
          if (acknowledge_seen) begin
            response_status <= core_error ? STATUS_NO_REGISTER : STATUS_DONE;
            request <= 1'b0;
            node_state <= NODE_SEND;
          end else if (!core_running) begin
            node_state <= NODE_SETTLE;
          end
        end
        // an acknowledge raised just before the core reset can resolve one
        // cycle behind the reset in the synchronizers, so wait for it once
        NODE_SETTLE: begin
          if (acknowledge_seen) begin
            response_status <= core_error ? STATUS_NO_REGISTER : STATUS_DONE;
          end else begin
            response_status <= STATUS_CORE_RESET;
          end
          request <= 1'b0;
          node_state <= NODE_SEND;
        end
        NODE_SEND: begin
          tx_index <= tx_index + 3'd1;
          if (tx_index == 3'd6) begin
            tx_index <= 3'd0;
            node_state <= NODE_FREE;
          end
        end
        default: node_state <= NODE_FREE;
      endcase
    end
  end

  // read data of the response, zero unless the read was done
  always_ff @(posedge ring_clk) begin
    if (node_state == NODE_DECIDE) begin
      if (request_address == ADDRESS_NODE_ID) begin
        response_data <= NODE_ID;
      end else if (request_address == ADDRESS_RING_DROPPED) begin
        response_data <= {16'd0, ring_dropped};
      end else begin
        response_data <= 32'd0;
      end
    end else if ((node_state == NODE_WAIT || node_state == NODE_SETTLE) && acknowledge_seen) begin
      response_data <= core_error ? 32'd0 : core_rdata;
    end
  end

  // dropped packets, a drop in the cycle of a clearing write is kept
  logic [15:0] dropped_base;

  assign dropped_base = clear_dropped ? 16'd0 : ring_dropped;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_dropped <= 16'd0;
    end else if (drop_start && dropped_base != 16'hFFFF) begin
      ring_dropped <= dropped_base + 16'd1;
    end else begin
      ring_dropped <= dropped_base;
    end
  end

  // response bytes
  logic [31:0] response_word;
  logic [7:0]  response_byte;

  assign response_word = request_write ? request_wdata : response_data;

  always_comb begin
    case (tx_index)
      3'd0: response_byte = 8'h00;
      3'd1: response_byte = {1'b1, response_status, 3'b000, request_write};
      3'd2: response_byte = request_address;
      3'd3: response_byte = response_word[7:0];
      3'd4: response_byte = response_word[15:8];
      3'd5: response_byte = response_word[23:16];
      default: response_byte = response_word[31:24];
    endcase
  end

  // output register
  logic       sending;
  logic       forward_start;
  logic [7:0] forward_data;

  assign sending = node_state == NODE_SEND;
  assign forward_start = release_held ? held_start : ring_in_start;
  assign forward_data = release_held ? held_data : ring_in_data;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_start <= 1'b0;
    end else begin
      ring_out_valid <= sending | release_held | pass_direct;
      ring_out_start <= sending ? (tx_index == 3'd0) : forward_start & (release_held | pass_direct);
    end
  end

  // the hop count is the only byte changed on the way through
  always_ff @(posedge ring_clk) begin
    if (sending) begin
      ring_out_data <= response_byte;
    end else if (forward_start && forward_data != 8'd0) begin
      ring_out_data <= forward_data - 8'd1;
    end else begin
      ring_out_data <= forward_data;
    end
  end

endmodule
