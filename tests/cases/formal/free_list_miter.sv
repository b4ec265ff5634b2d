// ----------------------------------------------------------------------------
// free_list_miter.sv : free list against mutant 104
// ----------------------------------------------------------------------------

// Outputs and registers of the free list
`define FREE_LIST_OUTPUTS(unit) {unit.available, unit.take_row, unit.release_ready, unit.spill_request, unit.spill_row, unit.spill_next, unit.refill_request, unit.refill_row}
`define FREE_LIST_STATE(unit) {unit.fresh, unit.cache_count, unit.spill_valid, unit.spill_held, unit.list_head, unit.list_length, unit.refill_pending, unit.g_cache[0].slot_row, unit.g_cache[1].slot_row, unit.g_cache[2].slot_row}
`define FREE_LIST_SLOT3(unit) unit.g_cache[3].slot_row

module free_list_miter (
  input logic       reset,
  input logic       take,
  input logic       release_valid,
  input logic [7:0] release_row,
  input logic       spill_grant,
  input logic       refill_grant,
  input logic [7:0] refill_next
);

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
  // Original and mutated free lists
  // --------------------------------------------------------------------------

  eqm_free_list original (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (1'b0),
    .available      (),
    .take_row       (),
    .take           (take),
    .release_valid  (release_valid),
    .release_row    (release_row),
    .release_ready  (),
    .spill_request  (),
    .spill_grant    (spill_grant),
    .spill_row      (),
    .spill_next     (),
    .refill_request (),
    .refill_grant   (refill_grant),
    .refill_row     (),
    .refill_next    (refill_next)
  );

  eqm_free_list_mutated mutated (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (1'b0),
    .available      (),
    .take_row       (),
    .take           (take),
    .release_valid  (release_valid),
    .release_row    (release_row),
    .release_ready  (),
    .spill_request  (),
    .spill_grant    (spill_grant),
    .spill_row      (),
    .spill_next     (),
    .refill_request (),
    .refill_grant   (refill_grant),
    .refill_row     (),
    .refill_next    (refill_next)
  );

  // --------------------------------------------------------------------------
  // Store rules
  // --------------------------------------------------------------------------

  // Both copies power up alike and see one reset before any traffic
  always @* begin
    if (first_step) begin
      assume (`FREE_LIST_STATE(original) == `FREE_LIST_STATE(mutated));
      assume (`FREE_LIST_SLOT3(original) == `FREE_LIST_SLOT3(mutated));
      assume (reset);
    end
  end

  // Port order of the bank: chase, spill, refill
  always @* begin
    assume (!take || original.available);
    assume (!release_valid || original.release_ready);
    assume (!spill_grant || (original.spill_request && !release_valid));
    assume (!refill_grant || (original.refill_request && !original.spill_request && !release_valid));
  end

  // --------------------------------------------------------------------------
  // Properties
  // --------------------------------------------------------------------------

  always @* begin
    if (!first_step) begin
      assert (`FREE_LIST_OUTPUTS(original) == `FREE_LIST_OUTPUTS(mutated));
    end
  end

`ifndef OUTPUTS_ONLY
  // Slot 3 is read only while the cache holds four rows
  always @* begin
    if (!first_step) begin
      assert (`FREE_LIST_STATE(original) == `FREE_LIST_STATE(mutated));
      assert (original.cache_count <= 3'd4);
      assert (original.cache_count != 3'd4 || `FREE_LIST_SLOT3(original) == `FREE_LIST_SLOT3(mutated));
    end
  end
`endif

  // --------------------------------------------------------------------------
  // Mutant seen
  // --------------------------------------------------------------------------

  // The push that fills the cache meets a slot 3 that differs
  always @* begin
    if (!first_step) begin
      cover (original.cache_count == 3'd3 && original.push && !original.cache_pop && `FREE_LIST_SLOT3(original) != `FREE_LIST_SLOT3(mutated));
    end
  end

endmodule
