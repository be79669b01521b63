// Ingress stream and packet parser

module cpe_ingress
  import cpe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // north stream
  input  logic [127:0] s_axis_tdata,
  input  logic s_axis_tvalid,
  input  logic s_axis_tlast,
  input  logic s_axis_tuser,
  output logic s_axis_tready,

  // sequencer
  input  logic idle,
  input  logic pass_active,
  input  logic pass_start,
  input  logic east_present,
  input  logic [5:0] first_cin,
  input  logic [ROW_BITS-1:0] first_height,
  input  logic first_pool,
  input  logic [7:0] first_ring_words,
  input  logic [ROW_BITS-1:0] rows_freed,
  output logic pass_valid,
  output pass_cmd_t pass_cmd,
  input  logic pass_ready,
  output logic bad_opcode_valid,
  output logic [3:0] bad_opcode,
  input  logic bad_opcode_ready,
  output logic row_done,

  // row buffer bank 0 write
  output logic pixel_write,
  output logic [7:0] pixel_write_address,
  output logic [127:0] pixel_write_data,
  input  logic pixel_write_ready,

  // layer 0 halo words and credits
  output logic halo_valid,
  output logic [15:0] halo_data,
  output logic [7:0] halo_tag,
  input  logic halo_ready,
  input  logic [2:0] credit_count,
  output logic credit_take,

  // configuration writes
  output logic weight_write,
  output logic [7:0] weight_write_address,
  output logic [127:0] weight_write_data,
  output logic param_write,
  output logic [5:0] param_address,
  output logic [79:0] param_data
);

  localparam int SKID_DEPTH = 3;

  typedef enum logic [1:0] {
    G_OPEN,
    G_TAIL,
    G_PIXELS,
    G_WAIT
  } gate_t;

  typedef enum logic [1:0] {
    P_WEIGHTS,
    P_PARAMS,
    P_DISCARD
  } packet_t;

  // port registers
  logic [127:0] port_data;
  logic port_valid;
  logic port_last;
  logic port_user;
  logic ready_sent;
  logic port_beat;

  // port gate
  gate_t gate;
  gate_t gate_next;
  logic port_in_packet;
  logic port_in_packet_next;
  logic [1:0] headers_pending;
  logic [ROW_BITS-1:0] budget_rows;
  logic [ROW_BITS-1:0] budget_rows_next;
  logic [5:0] budget_channel;
  logic [5:0] budget_channel_next;
  logic [5:0] budget_cin;
  logic [5:0] budget_cin_next;
  logic port_pass_header;
  logic gate_released;
  logic budget_one;
  logic budget_two;
  logic pass_accepted;
  logic flight_row_start;
  logic [5:0] following_channel;
  logic credit_ok;
  logic gate_open;

  // skid buffer
  logic [129:0] skid [SKID_DEPTH];
  logic [1:0] skid_write;
  logic [1:0] skid_read;
  logic [1:0] skid_count;
  logic [1:0] skid_count_next;
  logic head_valid;
  logic [127:0] head_data;
  logic head_last;
  logic head_user;
  logic head_pop;

  // parser state
  logic in_packet;
  packet_t packet;
  logic [7:0] weight_pair;
  logic [5:0] param_entry;
  logic [ROW_BITS-1:0] pixel_row;
  logic [4:0] pixel_channel;
  logic [7:0] pixel_address;
  logic pixels_done;

  logic config_beat;
  logic header_beat;
  logic pixel_beat;
  logic [3:0] opcode;
  logic slot_free;
  logic row_start;
  logic pixel_consume;
  logic row_end;

  // register the stream inputs and the ready they met
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_data <= '0;
      port_valid <= 1'b0;
      port_last <= 1'b0;
      port_user <= 1'b0;
      ready_sent <= 1'b0;
    end else begin
      port_data <= s_axis_tdata;
      port_valid <= s_axis_tvalid;
      port_last <= s_axis_tlast;
      port_user <= s_axis_tuser;
      ready_sent <= s_axis_tready;
    end
  end

  assign port_beat = port_valid && ready_sent;

  // Ready is a register, so the beat that it may be letting in this cycle is not seen
  // before the next decision. Between passes the port skips a cycle after any beat that
  // can end a packet, so that a PASS header is seen before the beat that follows it.
  // After a PASS header the port lets in no more beats than the pass has pixel beats,
  // none before the pass is accepted, and the first beat of a row only under a credit.
  assign port_pass_header = port_beat && port_user && !port_in_packet && (port_data[3:0] == OP_PASS);
  assign gate_released = (headers_pending == 2'd0) && idle;
  assign port_in_packet_next = (port_beat && port_user) ? !port_last : port_in_packet;

  always_comb begin
    gate_next = gate;
    budget_rows_next = budget_rows;
    budget_channel_next = budget_channel;
    budget_cin_next = budget_cin;
    // A PASS header after a rejected one starts a new budget.
    if (port_pass_header) begin
      gate_next = port_last ? G_PIXELS : G_TAIL;
      budget_rows_next = (port_data[13:8] == 6'd0) ? '0 : port_data[25:16];
      budget_channel_next = '0;
      budget_cin_next = port_data[13:8];
    end else begin
      case (gate)
        G_TAIL: begin
          if (port_beat && port_last) begin
            gate_next = G_PIXELS;
          end
        end
        G_PIXELS: begin
          if (port_beat && !port_user && budget_rows != '0) begin
            if (budget_channel == budget_cin - 6'd1) begin
              budget_channel_next = '0;
              budget_rows_next = budget_rows - 10'd1;
            end else begin
              budget_channel_next = budget_channel + 6'd1;
            end
          end
        end
        default: ;
      endcase
    end
    if (gate != G_OPEN && gate_released && !port_pass_header) begin
      gate_next = G_OPEN;
    end else if (gate_next == G_PIXELS && budget_rows_next == '0) begin
      gate_next = G_WAIT;
    end
  end

  assign budget_one = (budget_rows_next != '0);
  assign budget_two = (budget_rows_next > 10'd1) ||
                      (budget_rows_next == 10'd1 && budget_channel_next != budget_cin_next - 6'd1);
  assign pass_accepted = pass_active && (headers_pending == 2'd0);

  // credits left for the beat that the next ready lets in
  assign credit_take = port_beat && !port_user && (gate == G_PIXELS) && (budget_rows != '0) &&
                       (budget_channel == 6'd0) && east_present;
  assign flight_row_start = s_axis_tready && (budget_channel_next == 6'd0);
  assign following_channel = (!s_axis_tready) ? budget_channel_next :
                             (budget_channel_next == budget_cin_next - 6'd1) ? 6'd0 : budget_channel_next + 6'd1;
  assign credit_ok = !east_present ||
                     ({1'b0, credit_count} > {3'b000, credit_take} + {3'b000, flight_row_start});

  always_comb begin
    case (gate_next)
      G_OPEN: gate_open = !s_axis_tready || port_in_packet_next;
      G_TAIL: gate_open = pass_accepted && credit_ok;
      G_PIXELS: gate_open = pass_accepted && (s_axis_tready ? budget_two : budget_one) &&
                            ((following_channel != 6'd0) || credit_ok);
      default: gate_open = 1'b0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate <= G_OPEN;
      port_in_packet <= 1'b0;
      headers_pending <= '0;
      budget_rows <= '0;
      budget_channel <= '0;
      budget_cin <= '0;
    end else begin
      gate <= gate_next;
      budget_rows <= budget_rows_next;
      budget_channel <= budget_channel_next;
      budget_cin <= budget_cin_next;
      port_in_packet <= port_in_packet_next;
      headers_pending <= headers_pending + {1'b0, port_pass_header} - {1'b0, pass_valid && pass_ready};
    end
  end

  // skid buffer, with room for every beat that a registered ready can let in
  assign head_valid = (skid_count != 2'd0);
  always_comb begin
    case (skid_read)
      2'd1: {head_user, head_last, head_data} = skid[1];
      2'd2: {head_user, head_last, head_data} = skid[2];
      default: {head_user, head_last, head_data} = skid[0];
    endcase
  end
  assign skid_count_next = skid_count + {1'b0, port_beat} - {1'b0, head_pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_write <= '0;
      skid_read <= '0;
      skid_count <= '0;
      s_axis_tready <= 1'b0;
    end else begin
      if (port_beat) begin
        skid_write <= (skid_write == 2'(SKID_DEPTH - 1)) ? 2'd0 : skid_write + 2'd1;
      end
      if (head_pop) begin
        skid_read <= (skid_read == 2'(SKID_DEPTH - 1)) ? 2'd0 : skid_read + 2'd1;
      end
      skid_count <= skid_count_next;
      s_axis_tready <= gate_open && (({1'b0, skid_count_next} + {2'b00, s_axis_tready}) < 3'(SKID_DEPTH));
    end
  end

  // skid entries, one clock gate each
  for (genvar i = 0; i < SKID_DEPTH; i++) begin : gen_skid

    logic         entry_clk;
    logic [129:0] entry;

    cpe_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (port_beat && (skid_write == 2'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry <= '0;
      end else begin
        entry <= {port_user, port_last, port_data};
      end
    end

    assign skid[i] = entry;

  end

  // classify the head beat
  assign config_beat = head_valid && head_user;
  assign header_beat = config_beat && !in_packet;
  assign pixel_beat = head_valid && !head_user;
  assign opcode = head_data[3:0];

  // pixel beats: ring slot and halo room
  assign row_start = (pixel_channel == 5'd0);
  assign slot_free = ({1'b0, pixel_row} < {1'b0, rows_freed} + (first_pool ? 11'd6 : 11'd4));
  assign row_end = ({1'b0, pixel_channel} == first_cin - 6'd1);
  assign pixel_write = pixel_beat && pass_active && !pass_start && !pixels_done &&
                       (!row_start || slot_free) &&
                       (!east_present || halo_ready);
  assign pixel_consume = pixel_write && pixel_write_ready;
  assign pixel_write_address = pixel_address;
  assign pixel_write_data = head_data;
  assign halo_valid = pixel_consume && east_present;
  assign halo_data = head_data[127:112];
  assign halo_tag = {2'b00, pixel_row[5:0]};

  // configuration headers wait for an idle sequencer
  assign pass_valid = header_beat && idle && (opcode == OP_PASS);
  assign bad_opcode_valid = header_beat && idle && (opcode != OP_PASS) && (opcode != OP_WEIGHTS) &&
                            (opcode != OP_PARAMS);
  assign bad_opcode = opcode;

  always_comb begin
    for (int l = 0; l < LAYERS; l++) begin
      pass_cmd.layers[l] = head_data[32 + 16 * l +: 15];
    end
  end
  assign pass_cmd.height = head_data[25:16];
  assign pass_cmd.cin0 = head_data[13:8];
  assign pass_cmd.east_present = head_data[7];
  assign pass_cmd.west_present = head_data[6];
  assign pass_cmd.layer_count_m1 = head_data[5:4];

  always_comb begin
    head_pop = 1'b0;
    if (config_beat && in_packet) begin
      head_pop = 1'b1;
    end else if (header_beat && idle) begin
      if (opcode == OP_PASS) begin
        head_pop = pass_ready;
      end else if (opcode == OP_WEIGHTS || opcode == OP_PARAMS) begin
        head_pop = 1'b1;
      end else begin
        head_pop = bad_opcode_ready;
      end
    end else if (pixel_beat) begin
      head_pop = pixel_consume || idle;
    end
  end

  // The weight store registers these at its SRAM pins.
  assign weight_write = config_beat && in_packet && (packet == P_WEIGHTS);
  assign weight_write_address = weight_pair;
  assign weight_write_data = head_data;

  // packet parser
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
      packet <= P_DISCARD;
      weight_pair <= '0;
      param_entry <= '0;
      param_write <= 1'b0;
      param_address <= '0;
      param_data <= '0;
    end else begin
      param_write <= 1'b0;
      if (head_pop && config_beat) begin
        in_packet <= !head_last;
        if (in_packet) begin
          case (packet)
            P_WEIGHTS: begin
              weight_pair <= weight_pair + 8'd1;
            end
            P_PARAMS: begin
              param_write <= 1'b1;
              param_address <= param_entry;
              param_data <= {head_data[103:64], head_data[39:0]};
              param_entry <= param_entry + 6'd2;
            end
            default: ;
          endcase
        end else begin
          case (opcode)
            OP_WEIGHTS: begin
              packet <= P_WEIGHTS;
              weight_pair <= head_data[15:8];
            end
            OP_PARAMS: begin
              packet <= P_PARAMS;
              param_entry <= head_data[13:8];
            end
            default: packet <= P_DISCARD;
          endcase
        end
      end
    end
  end

  // pixel rows of the pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_row <= '0;
      pixel_channel <= '0;
      pixel_address <= '0;
      pixels_done <= 1'b0;
      row_done <= 1'b0;
    end else if (pass_start) begin
      pixel_row <= '0;
      pixel_channel <= '0;
      pixel_address <= '0;
      pixels_done <= 1'b0;
      row_done <= 1'b0;
    end else begin
      row_done <= pixel_consume && row_end;
      if (pixel_consume) begin
        if ({1'b0, pixel_address} + 9'd1 == {1'b0, first_ring_words}) begin
          pixel_address <= '0;
        end else begin
          pixel_address <= pixel_address + 8'd1;
        end
        if (row_end) begin
          pixel_channel <= '0;
          pixel_row <= pixel_row + 10'd1;
          if (pixel_row + 10'd1 == first_height) begin
            pixels_done <= 1'b1;
          end
        end else begin
          pixel_channel <= pixel_channel + 5'd1;
        end
      end
    end
  end

  // check the layer 0 ring slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else if (pixel_consume && row_start) begin
      assert (slot_free) else $error("layer 0 ring slot of row %0d written before it was freed", pixel_row);
    end
  end

endmodule
