// ----------------------------------------------------------------------------
// dequeue_meta_miter.sv : dequeue engine against mutant 19
// ----------------------------------------------------------------------------

`include "dequeue_state.svh"

module dequeue_meta_miter (
  input logic         reset,
  input logic [7:0]   cons_req_valid,
  input logic [23:0]  cons_req_level,
  input logic [23:0]  cons_req_count,
  input logic [7:0]   cons_rsp_ready,
  input logic [3:0]   reserve_taken,
  input logic [9:0]   reserve_head,
  input logic [21:0]  reserve_tail_meta,
  input logic         reserve_takes_tail,
  input logic         reserve_head_write,
  input logic [7:0]   chase_grant,
  input logic [255:0] read_desc,
  input logic [127:0] read_link
);

  localparam int MUTATED_CONSUMER = 0;

  // --------------------------------------------------------------------------
  // Clock and start
  // --------------------------------------------------------------------------

  logic clk;
  logic first_step;

  formal_clock u_clock (
    .clk        (clk),
    .first_step (first_step)
  );

  // --------------------------------------------------------------------------
  // Original and mutated dequeue engines
  // --------------------------------------------------------------------------

  eqm_dequeue original (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (1'b0),
    .cons_req_valid     (cons_req_valid),
    .cons_req_ready     (),
    .cons_req_level     (cons_req_level),
    .cons_req_count     (cons_req_count),
    .cons_rsp_valid     (),
    .cons_rsp_ready     (cons_rsp_ready),
    .cons_rsp_desc      (),
    .cons_rsp_producer  (),
    .cons_rsp_sequence  (),
    .cons_rsp_last      (),
    .cons_rsp_empty     (),
    .reserve_valid      (),
    .reserve_select     (),
    .reserve_queue      (),
    .reserve_events     (),
    .reserve_taken      (reserve_taken),
    .reserve_head       (reserve_head),
    .reserve_tail_meta  (reserve_tail_meta),
    .reserve_takes_tail (reserve_takes_tail),
    .reserve_head_write (reserve_head_write),
    .head_write_valid   (),
    .head_write_level   (),
    .head_write_entry   (),
    .chase_request      (),
    .chase_entry        (),
    .chase_grant        (chase_grant),
    .read_desc          (read_desc),
    .read_link          (read_link)
  );

  eqm_dequeue_mutated mutated (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (1'b0),
    .cons_req_valid     (cons_req_valid),
    .cons_req_ready     (),
    .cons_req_level     (cons_req_level),
    .cons_req_count     (cons_req_count),
    .cons_rsp_valid     (),
    .cons_rsp_ready     (cons_rsp_ready),
    .cons_rsp_desc      (),
    .cons_rsp_producer  (),
    .cons_rsp_sequence  (),
    .cons_rsp_last      (),
    .cons_rsp_empty     (),
    .reserve_valid      (),
    .reserve_select     (),
    .reserve_queue      (),
    .reserve_events     (),
    .reserve_taken      (reserve_taken),
    .reserve_head       (reserve_head),
    .reserve_tail_meta  (reserve_tail_meta),
    .reserve_takes_tail (reserve_takes_tail),
    .reserve_head_write (reserve_head_write),
    .head_write_valid   (),
    .head_write_level   (),
    .head_write_entry   (),
    .chase_request      (),
    .chase_entry        (),
    .chase_grant        (chase_grant),
    .read_desc          (read_desc),
    .read_link          (read_link)
  );

  // --------------------------------------------------------------------------
  // Start and store rules
  // --------------------------------------------------------------------------

  // Both copies power up alike and see one reset before any traffic
  always @* begin
    if (first_step) begin
      assume (`DEQUEUE_STATE(original) == `DEQUEUE_STATE(mutated));
      assume (reset);
    end
  end

  for (genvar c = 0; c < 8; c++) begin : g_start
    always @* begin
      if (first_step) begin
        assume (`CONSUMER_STATE(original.g_consumer[c]) == `CONSUMER_STATE(mutated.g_consumer[c]));
        assume (`CONSUMER_LOAD_STATE(original.g_consumer[c]) == `CONSUMER_LOAD_STATE(mutated.g_consumer[c]));
        assume (`CONSUMER_HEAD_META(original.g_consumer[c]) == `CONSUMER_HEAD_META(mutated.g_consumer[c]));
      end
    end
  end

  // The store grants a chase read only to a consumer that requests one
  always @* begin
    assume ((chase_grant & ~original.chase_request) == 8'd0);
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  always @* begin
    if (!first_step) begin
      assert (`DEQUEUE_OUTPUTS(original) == `DEQUEUE_OUTPUTS(mutated));
    end
  end

  for (genvar c = 0; c < 8; c++) begin : g_output
    always @* begin
      if (!first_step) begin
        assert (`CONSUMER_LEVEL_OUTPUT(original, c) == `CONSUMER_LEVEL_OUTPUT(mutated, c));
      end
    end

    // The payload of consumer 0 is defined only with cons_rsp_valid
    if (c == MUTATED_CONSUMER) begin : g_mutated
      always @* begin
        if (!first_step && original.cons_rsp_valid[c]) begin
          assert (`CONSUMER_META_OUTPUTS(original, c) == `CONSUMER_META_OUTPUTS(mutated, c));
        end
      end
    end else begin : g_plain
      always @* begin
        if (!first_step) begin
          assert (`CONSUMER_META_OUTPUTS(original, c) == `CONSUMER_META_OUTPUTS(mutated, c));
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

`ifndef OUTPUTS_ONLY
  always @* begin
    if (!first_step) begin
      assert (`DEQUEUE_STATE(original) == `DEQUEUE_STATE(mutated));
    end
  end

  for (genvar c = 0; c < 8; c++) begin : g_register
    always @* begin
      if (!first_step) begin
        assert (`CONSUMER_STATE(original.g_consumer[c]) == `CONSUMER_STATE(mutated.g_consumer[c]));
        assert (`CONSUMER_LOAD_STATE(original.g_consumer[c]) == `CONSUMER_LOAD_STATE(mutated.g_consumer[c]));
      end
    end

    // The head metadata of consumer 0 may differ while its entry is empty
    if (c == MUTATED_CONSUMER) begin : g_mutated
      always @* begin
        if (!first_step) begin
          assert (!original.g_consumer[c].second_valid || original.g_consumer[c].head_valid);
          assert (!original.g_consumer[c].head_valid || `CONSUMER_HEAD_META(original.g_consumer[c]) == `CONSUMER_HEAD_META(mutated.g_consumer[c]));
        end
      end
    end else begin : g_plain
      always @* begin
        if (!first_step) begin
          assert (`CONSUMER_HEAD_META(original.g_consumer[c]) == `CONSUMER_HEAD_META(mutated.g_consumer[c]));
        end
      end
    end
  end
`endif

  // --------------------------------------------------------------------------
  // Mutant seen
  // --------------------------------------------------------------------------

  // The first beat after a reset loads an entry whose metadata differs
  always @* begin
    if (!first_step) begin
      cover (original.g_consumer[MUTATED_CONSUMER].beat_in && !original.g_consumer[MUTATED_CONSUMER].head_valid && `CONSUMER_HEAD_META(original.g_consumer[MUTATED_CONSUMER]) != `CONSUMER_HEAD_META(mutated.g_consumer[MUTATED_CONSUMER]));
    end
  end

endmodule
