// Top mutant 109 beside the walker engine
//
// The mutant loads field_q in every cycle except the one that takes a field,
// so it holds the field search's result of the cycle before. late_field is
// that register. The engine reads field_q only in S_TAG, S_VECTOR_CHECK and
// S_STRINGS, so the mutant changes no port of the walker as long as both
// registers agree in those states (field_agrees). The other assertions are
// the invariants that make it provable by induction: while a field that
// opens no table is worked on, the search keeps pointing at it, because its
// vtable entry and its schema row cannot change then.
module field_late_check
  import salado_pkg::*;
(
  input logic        clk,
  input logic        rst_n,
  input logic        take_field,
  input logic [3:0]  first_hit,
  input logic [3:0]  field_q,
  input logic [3:0]  cursor_q,
  input logic        field_read,
  input logic [2:0]  read_states,
  input logic        idle,
  input logic        working,
  input logic        searching,
  input logic        opening,
  input logic        kind_fits,
  input logic [15:0] event_hit,
  input logic [15:0] event_hit_q,
  input logic [3:0]  row_ready_q,

  // schema fetch
  input logic [3:0]  row_valid,
  input logic        fetch_pending,
  input logic [1:0]  fetch_group,
  input logic [4:0]  flight_valid,
  input logic [9:0]  flight_groups,

  // buffer reads in flight, first and second stage
  input logic        read_q,
  input logic [1:0]  source_q,
  input logic [1:0]  tag_q,
  input logic        out_valid_q,
  input logic [1:0]  out_source_q,
  input logic [1:0]  out_tag_q
);

  localparam logic [1:0] TAG_WORD = 2'd3;

  logic [3:0] late_field;
  logic       reset_seen = 1'b0;
  logic       taken_before = 1'b0;
  logic [1:0] group;

  assign group = field_q[3:2];

  always_ff @(posedge clk) begin
    if (!take_field) begin
      late_field <= first_hit;
    end
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    taken_before <= take_field;
  end

  always_comb begin
    if (reset_seen && rst_n) begin
      if (field_read) begin
        field_agrees: assert (late_field == field_q);
      end
      kind_of_state: assert (kind_fits);
      for (int k = 0; k < 3; k++) begin
        cover (read_states[k]);
      end
      if (working) begin
        cursor_on_field: assert (cursor_q == field_q);
        search_on_field: assert (first_hit == field_q);
        row_kept: assert (row_ready_q[group] && row_valid[group]);
        event_kept: assert (event_hit[field_q]);
      end
      if (working && !taken_before) begin
        late_on_field: assert (late_field == field_q);
      end
      if (working || searching || opening) begin
        no_row_read: assert (!(read_q && source_q == 2'd0 && tag_q != TAG_WORD));
        no_row_back: assert (!(out_valid_q && out_source_q == 2'd0 && out_tag_q != TAG_WORD));
      end
      if (working || searching) begin
        for (int i = 0; i < 16; i++) begin
          if (row_ready_q[i / 4]) begin
            assert (event_hit_q[i] == event_hit[i]);
          end
        end
      end
    end

    // rows of a fetch come back once each, in rising group order
    for (int i = 0; i < 5; i++) begin
      if (reset_seen && flight_valid[i]) begin
        assert (!row_valid[flight_groups[2*i +: 2]]);
        if (fetch_pending) begin
          assert (flight_groups[2*i +: 2] < fetch_group);
        end
        for (int j = i + 1; j < 5; j++) begin
          if (flight_valid[j]) begin
            assert (flight_groups[2*i +: 2] > flight_groups[2*j +: 2]);
          end
        end
      end
    end
    if (reset_seen && fetch_pending) begin
      for (int g = 0; g < 4; g++) begin
        if (2'(g) >= fetch_group) begin
          assert (!row_valid[g]);
        end
      end
    end
  end

endmodule

// The slice hands a walker a message only while it is idle, and the beats
// of a message end with its last beat, which starts the walk. The engine
// walks only while the walker holds a message.
module walker_environment (
  input logic clk,
  input logic rst_n,
  input logic load_valid,
  input logic load_first,
  input logic load_last,
  input logic msg_active_q,
  input logic walking_q,
  input logic vrd_valid_q,
  input logic engine_idle,
  input logic reset_seen
);

  logic open_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q <= 1'b0;
    end else if (load_valid && load_last) begin
      open_q <= 1'b0;
    end else if (load_valid && load_first) begin
      open_q <= 1'b1;
    end
  end

  always_comb begin
    first_beat_when_idle: assume (!(load_valid && load_first) || !msg_active_q);
    no_beat_while_walking: assume (!load_valid || !walking_q);
    beat_in_message: assume (!load_valid || load_first || open_q);
    if (reset_seen && rst_n) begin
      walk_held: assert (engine_idle || walking_q);
      message_held: assert (!walking_q || (msg_active_q && !vrd_valid_q));
      open_held: assert (!open_q || (msg_active_q && !vrd_valid_q && !walking_q));
      verdict_held: assert (!vrd_valid_q || msg_active_q);
    end
  end

endmodule

bind walker_engine field_late_check u_field_late (
  .clk           (clk),
  .rst_n         (rst_n),
  .take_field    (take_field),
  .first_hit     (first_hit),
  .field_q       (field_q),
  .cursor_q      (cursor_q),
  .field_read    (state_q == S_TAG || state_q == S_VECTOR_CHECK || state_q == S_STRINGS),
  .read_states   ({state_q == S_STRINGS, state_q == S_VECTOR_CHECK, state_q == S_TAG}),
  .idle          (state_q == S_IDLE),
  .working       (kind_q != KIND_TABLE && (state_q == S_FIELD || state_q == S_OFFSET_WAIT || state_q == S_TAG
                  || state_q == S_VECTOR || state_q == S_VECTOR_WAIT || state_q == S_VECTOR_CHECK
                  || state_q == S_STRINGS)),
  .searching     (state_q == S_FIELDS || (state_q == S_OPEN_TYPE && !pending_q)),
  .opening       (state_q == S_SETTLE || state_q == S_OPEN_CHECK),
  .kind_fits     (kind_q != KIND_TABLE || !(state_q == S_TAG || state_q == S_VECTOR || state_q == S_VECTOR_WAIT
                  || state_q == S_VECTOR_CHECK || state_q == S_STRINGS)),
  .event_hit     (event_hit),
  .event_hit_q   (event_hit_q),
  .row_ready_q   (row_ready_q),
  .row_valid     (u_schema.row_valid),
  .fetch_pending (u_schema.pending_q),
  .fetch_group   (u_schema.group_q),
  .flight_valid  (u_schema.flight_valid_q),
  .flight_groups ({u_schema.flight_group_q[4], u_schema.flight_group_q[3], u_schema.flight_group_q[2],
                   u_schema.flight_group_q[1], u_schema.flight_group_q[0]}),
  .read_q        (u_read_port.read_q),
  .source_q      (u_read_port.source_q),
  .tag_q         (u_read_port.tag_q),
  .out_valid_q   (u_read_port.out_valid_q),
  .out_source_q  (u_read_port.out_source_q),
  .out_tag_q     (u_read_port.out_tag_q)
);

bind walker walker_environment u_environment (
  .clk          (clk),
  .rst_n        (rst_n),
  .load_valid   (load_valid),
  .load_first   (load_first),
  .load_last    (load_last),
  .msg_active_q (msg_active_q),
  .walking_q    (walking_q),
  .vrd_valid_q  (vrd_valid_q),
  .engine_idle  (u_engine.u_field_late.idle),
  .reset_seen   (u_engine.u_field_late.reset_seen)
);
