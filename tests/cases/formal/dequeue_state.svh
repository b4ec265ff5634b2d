// ----------------------------------------------------------------------------
// dequeue_state.svh : outputs and registers of the dequeue engine
// ----------------------------------------------------------------------------

// Outputs that are whole for every consumer
`define DEQUEUE_OUTPUTS(unit) {unit.cons_req_ready, unit.cons_rsp_valid, unit.cons_rsp_desc, unit.cons_rsp_last, unit.cons_rsp_empty, unit.reserve_valid, unit.reserve_select, unit.reserve_queue, unit.reserve_events, unit.head_write_valid, unit.head_write_entry, unit.chase_request, unit.chase_entry}

// Response metadata and head write level of consumer c
`define CONSUMER_META_OUTPUTS(unit, c) {unit.cons_rsp_producer[4*(c) +: 4], unit.cons_rsp_sequence[18*(c) +: 18]}
`define CONSUMER_LEVEL_OUTPUT(unit, c) unit.head_write_level[3*(c) +: 3]

// Scheduler and reservation registers
`define DEQUEUE_STATE(unit) {unit.reserve_valid, unit.reserve_owner, unit.reserve_select, unit.reserve_queue, unit.reserve_events, unit.u_scheduler.priority_mask}

// Registers of one consumer, apart from the two groups below
`define CONSUMER_STATE(consumer) {consumer.busy, consumer.ready, consumer.pending, consumer.level_held, consumer.events_held, consumer.pointer, consumer.remaining, consumer.inflight_last, consumer.inflight_bank, consumer.pointer_valid, consumer.inflight, consumer.head_write_pending, consumer.credit, consumer.head_valid, consumer.second_valid, consumer.head_desc, consumer.head_last, consumer.head_empty, consumer.second_desc, consumer.second_meta, consumer.second_last}

// Registers behind the chase load gate
`define CONSUMER_LOAD_STATE(consumer) {consumer.takes_tail, consumer.tail_meta, consumer.head_write, consumer.chase_level}

// Metadata of the head response entry
`define CONSUMER_HEAD_META(consumer) consumer.head_meta

// A chase or its head write is in progress
`define CHASE_ACTIVE(consumer) (consumer.pointer_valid | consumer.inflight | consumer.head_write_pending)
