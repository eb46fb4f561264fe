// Helper invariants of the request decoder for the schedule check: the order of reads, items
// in flight and items done, and the exact place of the two items whose ends the threshold
// schedule depends on

module request_decoder_order (
  input logic        clk,
  input logic        rst_n,
  input logic        start,
  input logic        busy,
  input logic [1:0]  pending,
  input logic        brec_valid,
  input logic        issue_active,
  input logic        dec_men,
  input logic        dec_stall,
  input logic [1:0]  phase,
  input logic [4:0]  item,
  input logic [1:0]  tile,
  input logic [6:0]  tile_base,
  input logic [4:0]  position,
  input logic [2:0]  pause,
  input logic        issue_first,
  input logic        issue_last,
  input logic        issue_item_start,
  input logic        issue_item_end,
  input logic        read_valid,
  input logic [3:0]  read_tags,
  input logic        read_item_end,
  input logic        data_valid,
  input logic [3:0]  data_tags,
  input logic        data_item_end,
  input logic        square_run,
  input logic [2:0]  square_step,
  input logic        held_item_end,
  input logic        operand_valid,
  input logic        operand_item_end,
  input logic        part_valid,
  input logic        part_item_end,
  input logic        product_valid,
  input logic        product_item_end,
  input logic        item_done,
  input logic [1:0]  post_phase,
  input logic [4:0]  post_item,
  input logic        energy_valid,
  input logic [1:0]  energy_phase,
  input logic [4:0]  energy_item
);

  localparam logic [1:0] PHASE_ENERGY = 2'd0;
  localparam logic [1:0] PHASE_COUNT = 2'd1;
  localparam logic [1:0] PHASE_MESSAGE = 2'd2;

  function automatic logic [6:0] index(input logic [1:0] p, input logic [4:0] i);
    case (p)
      PHASE_ENERGY: index = 7'(i);
      PHASE_COUNT: index = 7'd24 + 7'(i);
      PHASE_MESSAGE: index = 7'd48 + 7'(i);
      default: index = 7'd60;
    endcase
  endfunction

  logic       issued;
  logic [2:0] first_hold;
  logic [7:0] next_hold;
  logic [6:0] registered;
  logic [6:0] done_items;
  logic [6:0] in_flight;

  assign issued = dec_men && !dec_stall;

  // Edges to the hold edge of the tile end now in the read pipeline, and of the next tile end
  // still to be registered. Tile ends must reach the squarer at least eight edges apart.
  always_comb begin
    if (data_valid && data_tags[1]) begin
      first_hold = 3'd1;
    end else if (read_valid && read_tags[1]) begin
      first_hold = 3'd2;
    end else if (dec_men && issue_last) begin
      first_hold = 3'd3;
    end else begin
      first_hold = 3'd0;
    end
  end

  assign next_hold = !issue_active ? 8'd255
                     : 8'(pause) + ((phase == PHASE_MESSAGE) ? 8'd3 : 8'd23) - 8'(position) + 8'd4;

  // Items whose last read is registered, items done, and item ends between the two
  assign registered = issue_active ? index(phase, item) : 7'd60;
  assign done_items = index(post_phase, post_item);
  assign in_flight = 7'(dec_men && issue_item_end) + 7'(read_valid && read_item_end)
                     + 7'(data_valid && data_item_end) + 7'(square_run && held_item_end)
                     + 7'(operand_item_end) + 7'(part_item_end) + 7'(product_item_end)
                     + 7'(item_done);

  // Where another check has proved these, it may take them as assumptions
`ifdef ORDER_ASSUMED
  `define ORDER_CHECK assume
`else
  `define ORDER_CHECK assert
`endif

  always_comb begin
    if (rst_n) begin
      // counters in range
      `ORDER_CHECK (phase != 2'd3);
      `ORDER_CHECK ((phase == PHASE_MESSAGE) ? (item <= 5'd11) : (item <= 5'd23));
      `ORDER_CHECK (tile <= 2'd2);
      `ORDER_CHECK (tile_base == 7'd36 * 7'(tile));
      `ORDER_CHECK ((phase == PHASE_MESSAGE) ? (position <= 5'd3) : (position <= 5'd23));
      `ORDER_CHECK ((post_phase == 2'd3) ? (post_item == 5'd0)
              : (post_phase == PHASE_MESSAGE) ? (post_item <= 5'd11) : (post_item <= 5'd23));

      // the pause after a tile end of the message sweep
      `ORDER_CHECK (pause <= 3'd4);
      if (pause == 3'd4) begin
        `ORDER_CHECK (dec_men && issue_last);
      end
      if (pause != 3'd0 && pause != 3'd4) begin
        `ORDER_CHECK (!dec_men);
      end
      if (pause != 3'd0 && issue_active) begin
        `ORDER_CHECK (phase == PHASE_MESSAGE && position == 5'd0);
      end
      if (dec_men && issue_last && issue_active) begin
        `ORDER_CHECK (position == 5'd0 && ((phase == PHASE_MESSAGE) == (pause == 3'd4)));
      end
      if (dec_men && issue_item_end && issue_active) begin
        `ORDER_CHECK (tile == 2'd0);
      end

      // tile ends spaced for the squarer
      `ORDER_CHECK (32'(data_valid && data_tags[1]) + 32'(read_valid && read_tags[1])
              + 32'(dec_men && issue_last) <= 1);
      if (first_hold != 3'd0) begin
        `ORDER_CHECK (next_hold >= 8'(first_hold) + 8'd8);
      end
      if (square_run) begin
        `ORDER_CHECK (((first_hold != 3'd0) ? 8'(first_hold) : next_hold) >= 8'd8 - 8'(square_step));
      end

      // tags travel together
      `ORDER_CHECK (!issue_item_end || issue_last);
      `ORDER_CHECK (!read_item_end || read_tags[1]);
      `ORDER_CHECK (!data_item_end || data_tags[1]);
      `ORDER_CHECK (!operand_item_end || operand_valid);
      `ORDER_CHECK (!part_item_end || part_valid);
      `ORDER_CHECK (!product_item_end || product_valid);

      // an idle decoder has nothing in flight
      if (!busy) begin
        `ORDER_CHECK (!issue_active && !dec_men && !read_valid && !data_valid && !square_run);
        `ORDER_CHECK (!operand_valid && !part_valid && !product_valid && !item_done);
      end

      // a record waits only after every item is done
      if (brec_valid) begin
        `ORDER_CHECK (busy && !issue_active && done_items == 7'd60);
        `ORDER_CHECK (!dec_men && !read_valid && !data_valid && !square_run);
        `ORDER_CHECK (!operand_valid && !part_valid && !product_valid && !item_done);
      end

      // the counters rest on the last item once its reads are registered, and at most one
      // item end is on its way
      if (busy && !issue_active) begin
        `ORDER_CHECK (phase == PHASE_MESSAGE && item == 5'd11 && tile == 2'd0 && position == 5'd0);
      end
      `ORDER_CHECK (in_flight <= 7'd1);

      // every item end registered is in flight or done
      if (busy) begin
        `ORDER_CHECK (done_items + in_flight == registered);
        `ORDER_CHECK (issue_active || !dec_men || issue_item_end);
      end
    end
  end

endmodule

`undef ORDER_CHECK

bind rbd_request_decoder request_decoder_order u_order (.*);
