// ============================================================================
// tag_pool.sv : free-tag FIFO, tag states, sweeps and timeouts
// ============================================================================

module tag_pool (
  input  logic        clk,
  input  logic        keep_rst_n,
  input  logic        link_active,
  input  logic        link_reset_event,
  input  logic        rx_stopped,
  input  logic        scan_en,
  input  logic [15:0] cfg_response_timeout,

  output logic        alloc_valid,
  output logic [7:0]  alloc_tag,
  input  logic        alloc_take,
  input  logic        cancel,
  input  logic [7:0]  cancel_tag,
  input  logic        acked,
  input  logic [7:0]  acked_tag,

  input  logic        check,
  input  logic        check_drop,
  input  logic        withdraw,
  input  logic [7:0]  check_tag,
  output logic        verdict_valid,
  output logic        verdict_forward,

  input  logic [7:0]  lookup_tag,
  output logic        lookup_outstanding,
  output logic        lookup_free,
  input  logic        answer,
  input  logic [7:0]  answer_tag,

  output logic        error_valid,
  output logic [7:0]  error_tag,
  input  logic        error_take,

  output logic        event_timeout,
  output logic        event_unexpected
);

  localparam int TAGS        = 256;
  localparam int ERROR_DEPTH = 8;

  function automatic logic [TAGS-1:0] decode_tag(input logic [7:0] tag);
    logic [15:0] upper;
    logic [15:0] lower;
    upper = 16'd1 << tag[7:4];
    lower = 16'd1 << tag[3:0];
    for (int i = 0; i < TAGS; i++) begin
      decode_tag[i] = upper[i / 16] & lower[i % 16];
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Requests
  // ---------------------------------------------------------------------------
  // Kept state changes only while the link is active
  logic take;
  logic cancel_request;
  logic check_request;
  logic drop_request;
  logic withdraw_request;
  logic answer_request;
  logic acked_request;
  logic reset_event;

  assign take             = alloc_take && link_active;
  assign cancel_request   = cancel && link_active;
  assign check_request    = check && link_active;
  assign drop_request     = check_drop && link_active;
  assign withdraw_request = withdraw && link_active;
  assign answer_request   = answer && link_active;
  assign acked_request    = acked && link_active;
  assign reset_event      = link_reset_event && link_active;

  // ---------------------------------------------------------------------------
  // Sweep timer and pointer
  // ---------------------------------------------------------------------------
  logic [15:0] step_timer;
  logic [7:0]  sweep_pointer;
  logic [7:0]  visited_tag;
  logic        sweep_go;
  logic        error_room;
  logic [3:0]  error_count;
  logic        timeout_push;
  logic        release_push;
  logic        step_write;
  logic        cancel_push;
  logic [7:0]  cancel_push_tag;
  logic        check_push;
  logic [7:0]  check_push_tag;
  logic        clear_push;

  // A timeout found now is pushed next cycle, so one is kept in reserve.
  // A cancel and a response together use both free-FIFO ports next cycle,
  // so the step waits for them.
  assign error_room = !error_count[3] && !(error_count == 4'd7 && timeout_push);
  assign sweep_go   = link_active && step_timer == 16'd0 && error_room && !(cancel_request && check_request);

  assign visited_tag = sweep_pointer - 8'd1;

  // A RESPONSE can wait at the partner behind packets that link_rx refuses,
  // so stale tags neither age nor return while link_rx is stopped or was
  // stopped in this sweep or the one before
  logic stopped_this_sweep;
  logic stopped_last_sweep;
  logic stale_hold;

  assign stale_hold = rx_stopped || stopped_this_sweep || stopped_last_sweep;

  always_ff @(posedge clk or negedge keep_rst_n) begin
    if (!keep_rst_n) begin
      stopped_this_sweep <= 1'b0;
      stopped_last_sweep <= 1'b0;
    end else if (link_active) begin
      if (sweep_go && sweep_pointer == 8'hFF) begin
        stopped_this_sweep <= rx_stopped;
        stopped_last_sweep <= stopped_this_sweep;
      end else if (rx_stopped) begin
        stopped_this_sweep <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge keep_rst_n) begin
    if (!keep_rst_n) begin
      step_timer    <= 16'd0;
      sweep_pointer <= 8'd0;
    end else if (link_active) begin
      if (sweep_go) begin
        step_timer    <= cfg_response_timeout;
        sweep_pointer <= sweep_pointer + 8'd1;
      end else if (step_timer != 16'd0) begin
        step_timer    <= step_timer - 16'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Error-response lookup
  // ---------------------------------------------------------------------------
  // A stale tag keeps its table entry while its error response is queued,
  // or about to be queued, so a response for it must not free the tag.
  logic [7:0]             error_tags [ERROR_DEPTH];
  logic [2:0]             error_read;
  logic [ERROR_DEPTH-1:0] error_match;
  logic                   error_pending;
  logic                   check_at_visited;

  assign check_at_visited = check_tag == visited_tag;

  always_comb begin
    for (int i = 0; i < ERROR_DEPTH; i++) begin
      logic [2:0] place;
      place          = 3'(i) - error_read;
      error_match[i] = {1'b0, place} < error_count && error_tags[i] == check_tag;
    end
  end

  assign error_pending = |error_match || (timeout_push && check_at_visited);

  // ---------------------------------------------------------------------------
  // Tag states
  // ---------------------------------------------------------------------------
  // A free tag has tag_busy low and keeps its other bits, which the next
  // allocation clears. tag_answered holds a tag whose RESPONSE link_rx has
  // stored until in_convert has checked it, so that neither a timeout nor
  // a release acts on it while the RESPONSE waits.
  logic [TAGS-1:0] tag_busy;
  logic [TAGS-1:0] tag_stale;
  logic [TAGS-1:0] tag_acked;
  logic [TAGS-1:0] tag_answered;
  logic [1:0]      tag_age [TAGS];

  logic [TAGS-1:0] tag_outstanding;
  logic [TAGS-1:0] tag_free;

  always_comb begin
    for (int i = 0; i < TAGS; i++) begin
      tag_outstanding[i] = tag_busy[i] && !tag_stale[i];
      tag_free[i]        = !tag_busy[i];
    end
  end

  // Tag decoders
  logic [TAGS-1:0] response_slot;
  logic [TAGS-1:0] cancel_slot;
  logic [TAGS-1:0] sweep_slot;
  logic [TAGS-1:0] visited_slot;
  logic [TAGS-1:0] acked_slot;
  logic [TAGS-1:0] alloc_slot;
  logic [TAGS-1:0] answer_slot;

  assign response_slot = decode_tag(check_push_tag);
  assign cancel_slot   = decode_tag(cancel_tag);
  assign sweep_slot    = decode_tag(sweep_pointer);
  assign visited_slot  = {sweep_slot[0], sweep_slot[TAGS-1:1]};
  assign acked_slot    = decode_tag(acked_tag);
  assign alloc_slot    = decode_tag(alloc_tag);
  assign answer_slot   = decode_tag(answer_tag);

  // Reads at the check and cancel tags
  // Responses and sweep steps are written into the array one cycle after the
  // decision, from the push registers, so no decision drives the 256-way
  // write fan-out. The reads see those late writes by tag compare.
  logic check_outstanding;
  logic check_free;
  logic cancel_outstanding;
  logic check_freeing;
  logic cancel_freeing;
  logic cancel_at_visited;

  assign check_freeing     = (check_push && check_push_tag == check_tag) || (release_push && check_at_visited);
  assign cancel_freeing    = check_push && check_push_tag == cancel_tag;
  assign cancel_at_visited = cancel_tag == visited_tag;

  assign check_outstanding  = tag_outstanding[check_tag] && !check_freeing && !(timeout_push && check_at_visited);
  assign check_free         = tag_free[check_tag] || check_freeing;
  assign cancel_outstanding = tag_outstanding[cancel_tag] && !cancel_freeing && !(timeout_push && cancel_at_visited);

  // State at the sweep pointer
  logic       sweep_busy;
  logic       sweep_stale;
  logic       sweep_acked;
  logic       sweep_answered;
  logic [1:0] sweep_age;
  logic       sweep_outstanding;
  logic       sweep_due;
  logic       sweep_done;
  logic       sweep_counting;

  assign sweep_outstanding = sweep_busy && !sweep_stale;
  assign sweep_due         = sweep_outstanding && sweep_age == 2'd3 && !sweep_answered;
  assign sweep_done        = sweep_busy && sweep_stale && sweep_acked && sweep_age == 2'd3 && !sweep_answered;
  assign sweep_counting    = sweep_busy && sweep_age != 2'd3 && (!sweep_stale || sweep_acked);

  // A response wins over a cancel or a timeout of the same tag, and a
  // RESPONSE stored in this cycle wins over a timeout or a release
  logic response_frees;
  logic drop_frees;
  logic cancel_frees;
  logic cancel_at_sweep;
  logic check_at_sweep;
  logic answer_at_sweep;
  logic response_at_sweep;
  logic timeout_go;
  logic release_go;
  logic step_go;

  assign response_frees    = check_request && !check_free && (check_outstanding || !error_pending);
  assign cancel_frees      = cancel_request && cancel_outstanding && !(check_request && check_tag == cancel_tag);
  assign cancel_at_sweep   = cancel_request && cancel_tag == sweep_pointer;
  assign check_at_sweep    = check_tag == sweep_pointer;
  assign answer_at_sweep   = answer_request && answer_tag == sweep_pointer;
  assign response_at_sweep = check_request && check_at_sweep && sweep_busy && (!sweep_stale || !error_pending);

  // A RESPONSE that link_rx dropped frees its stale tag, except beside a
  // cancel, whose push would leave the sweep's release no free-FIFO port,
  // and at a release by the sweep. The tag then returns at its release.
  assign drop_frees = drop_request && !check_free && !check_outstanding && !error_pending
                      && !cancel_request && !(check_at_sweep && sweep_done && !stale_hold);

  assign timeout_go = sweep_go && sweep_due && !(check_request && check_at_sweep) && !cancel_at_sweep
                      && !answer_at_sweep;
  assign release_go = sweep_go && sweep_done && !response_at_sweep && !answer_at_sweep && !stale_hold;
  assign step_go    = sweep_go && sweep_counting && !response_at_sweep
                      && !(sweep_outstanding && cancel_at_sweep) && !(sweep_stale && stale_hold);

  // Per-tag writes
  always_ff @(posedge clk or negedge keep_rst_n) begin
    if (!keep_rst_n) begin
      tag_busy     <= '0;
      tag_stale    <= '0;
      tag_acked    <= '0;
      tag_answered <= '0;
      for (int i = 0; i < TAGS; i++) begin
        tag_age[i] <= 2'd0;
      end
    end else begin
      for (int i = 0; i < TAGS; i++) begin
        if (alloc_slot[i] && take) begin
          tag_busy[i] <= 1'b1;
        end else if ((response_slot[i] && check_push) || (cancel_slot[i] && cancel_frees)
                     || (visited_slot[i] && release_push)) begin
          tag_busy[i] <= 1'b0;
        end

        if (alloc_slot[i] && take) begin
          tag_stale[i] <= 1'b0;
        end else if (visited_slot[i] && timeout_push) begin
          tag_stale[i] <= 1'b1;
        end

        if (alloc_slot[i] && take) begin
          tag_acked[i] <= 1'b0;
        end else if (reset_event || (acked_slot[i] && acked_request)) begin
          tag_acked[i] <= 1'b1;
        end

        // A link reset empties the inbound store
        if (answer_slot[i] && answer_request) begin
          tag_answered[i] <= 1'b1;
        end else if (reset_event || (alloc_slot[i] && take) || (response_slot[i] && clear_push)) begin
          tag_answered[i] <= 1'b0;
        end

        // A link reset expires every outstanding tag
        if ((alloc_slot[i] && take) || (visited_slot[i] && timeout_push)) begin
          tag_age[i] <= 2'd0;
        end else if (reset_event && tag_outstanding[i]) begin
          tag_age[i] <= 2'd3;
        end else if (visited_slot[i] && step_write) begin
          tag_age[i] <= tag_age[i] + 2'd1;
        end
      end
    end
  end

  // Sweep state
  // The entry at the sweep pointer is kept in its own flops, so the sweep
  // decision does not wait for a 256:1 read. They load the next entry when
  // the sweep steps, and take every write of the cycle as the array does.
  logic [7:0] ahead_pointer;
  logic [7:0] watch_tag;
  logic       base_busy;
  logic       base_stale;
  logic       base_acked;
  logic       base_answered;
  logic [1:0] base_age;
  logic       watch_alloc;
  logic       watch_free;
  logic       watch_acked;
  logic       watch_answer;
  logic       watch_clear;

  assign ahead_pointer = sweep_pointer + 8'd1;
  assign watch_tag     = sweep_go ? ahead_pointer : sweep_pointer;

  assign base_busy  = sweep_go ? tag_busy[ahead_pointer] && !(check_push && check_push_tag == ahead_pointer)
                               : sweep_busy;
  assign base_stale = sweep_go ? tag_stale[ahead_pointer] : sweep_stale;
  assign base_acked = sweep_go ? tag_acked[ahead_pointer] : sweep_acked;
  assign base_age   = sweep_go ? tag_age[ahead_pointer] : sweep_age;

  assign base_answered = sweep_go ? tag_answered[ahead_pointer] && !(clear_push && check_push_tag == ahead_pointer)
                                  : sweep_answered;

  assign watch_alloc  = take && alloc_tag == watch_tag;
  assign watch_free   = ((response_frees || drop_frees) && check_tag == watch_tag)
                        || (cancel_frees && cancel_tag == watch_tag);
  assign watch_acked  = acked_request && acked_tag == watch_tag;
  assign watch_answer = answer_request && answer_tag == watch_tag;
  assign watch_clear  = (check_request || withdraw_request) && check_tag == watch_tag;

  always_ff @(posedge clk or negedge keep_rst_n) begin
    if (!keep_rst_n) begin
      sweep_busy     <= 1'b0;
      sweep_stale    <= 1'b0;
      sweep_acked    <= 1'b0;
      sweep_answered <= 1'b0;
      sweep_age      <= 2'd0;
    end else begin
      if (watch_alloc) begin
        sweep_busy <= 1'b1;
      end else if (watch_free) begin
        sweep_busy <= 1'b0;
      end else begin
        sweep_busy <= base_busy;
      end

      sweep_stale <= base_stale && !watch_alloc;

      if (watch_alloc) begin
        sweep_acked <= 1'b0;
      end else if (reset_event || watch_acked) begin
        sweep_acked <= 1'b1;
      end else begin
        sweep_acked <= base_acked;
      end

      if (watch_alloc) begin
        sweep_age <= 2'd0;
      end else if (reset_event && base_busy && !base_stale) begin
        sweep_age <= 2'd3;
      end else begin
        sweep_age <= base_age;
      end

      if (watch_answer) begin
        sweep_answered <= 1'b1;
      end else if (reset_event || watch_alloc || watch_clear) begin
        sweep_answered <= 1'b0;
      end else begin
        sweep_answered <= base_answered;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lookup for link_rx
  // ---------------------------------------------------------------------------
  // The state as written, without the late writes of this cycle. A tag
  // freed or timed out in the cycle before still reads as outstanding, so
  // link_rx keeps or refuses that RESPONSE, and in_convert judges it.
  always_ff @(posedge clk or negedge keep_rst_n) begin
    if (!keep_rst_n) begin
      lookup_outstanding <= 1'b0;
      lookup_free        <= 1'b1;
    end else begin
      lookup_outstanding <= tag_outstanding[lookup_tag];
      lookup_free        <= tag_free[lookup_tag];
    end
  end

  // ---------------------------------------------------------------------------
  // Verdicts and pushes
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge keep_rst_n) begin
    if (!keep_rst_n) begin
      verdict_valid    <= 1'b0;
      verdict_forward  <= 1'b0;
      event_unexpected <= 1'b0;
      cancel_push      <= 1'b0;
      cancel_push_tag  <= 8'h00;
      check_push       <= 1'b0;
      check_push_tag   <= 8'h00;
      clear_push       <= 1'b0;
      timeout_push     <= 1'b0;
      release_push     <= 1'b0;
      step_write       <= 1'b0;
    end else begin
      verdict_valid    <= check_request;
      verdict_forward  <= check_request && check_outstanding;
      event_unexpected <= (check_request || drop_request) && check_free;
      cancel_push      <= cancel_frees;
      cancel_push_tag  <= cancel_tag;
      check_push       <= response_frees || drop_frees;
      check_push_tag   <= check_tag;
      clear_push       <= check_request || withdraw_request;
      timeout_push     <= timeout_go;
      release_push     <= release_go;
      // A link reset event in the step cycle has already expired the tag
      step_write       <= step_go && !(reset_event && sweep_outstanding);
    end
  end

  assign event_timeout = timeout_push;

  // ---------------------------------------------------------------------------
  // Free-tag FIFO
  // ---------------------------------------------------------------------------
  // The pushes were decided in the cycle before, so they complete, as do the
  // late tag writes, even if the link went inactive since.
  logic       push_first;
  logic       push_second;
  logic [7:0] first_tag;
  logic [7:0] second_tag;

  assign push_first  = cancel_push || check_push || release_push;
  assign push_second = (cancel_push && check_push) || ((cancel_push || check_push) && release_push);
  assign first_tag   = cancel_push ? cancel_push_tag : (check_push ? check_push_tag : visited_tag);
  assign second_tag  = (cancel_push && check_push) ? check_push_tag : visited_tag;

  logic [7:0]      write_pointer;
  logic [7:0]      peek_pointer;
  logic [8:0]      free_count;
  logic            first_lap;
  logic [8:0]      write_next;
  logic [TAGS-1:0] write_slot;
  logic [TAGS-1:0] entry_enable;
  logic [7:0]      even_data;
  logic [7:0]      odd_data;
  logic [7:0]      free_tags [TAGS];
  logic [TAGS-1:0] entry_clk;

  // The two pushes land on one even and one odd entry, so each half of the
  // array shares one data bus.
  assign write_slot = decode_tag(write_pointer);
  assign even_data  = write_pointer[0] ? second_tag : first_tag;
  assign odd_data   = write_pointer[0] ? first_tag : second_tag;

  always_comb begin
    for (int i = 0; i < TAGS; i++) begin
      entry_enable[i] = (push_first && write_slot[i]) || (push_second && write_slot[(i + TAGS - 1) % TAGS]);
    end
  end

  // The entries have no reset. Until the write pointer first wraps, an entry
  // at or above it still holds its power-up tag, which equals its index.
  for (genvar i = 0; i < TAGS; i++) begin : g_entry
    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [7:0] stored;

    always_ff @(posedge entry_clk[i]) begin
      stored <= (i % 2 == 0) ? even_data : odd_data;
    end

    assign free_tags[i] = stored;
  end

  // Head register: the FIFO head, refilled from the entry behind it
  logic [7:0] next_tag;
  logic [8:0] count_next;

  assign next_tag   = (first_lap && peek_pointer >= write_pointer) ? peek_pointer : free_tags[peek_pointer];
  assign count_next = free_count + {8'd0, push_first} + {8'd0, push_second} - {8'd0, take};
  assign write_next = {1'b0, write_pointer} + {8'd0, push_first} + {8'd0, push_second};

  always_ff @(posedge clk or negedge keep_rst_n) begin
    if (!keep_rst_n) begin
      write_pointer <= 8'd0;
      first_lap     <= 1'b1;
      peek_pointer  <= 8'd1;
      free_count    <= 9'(TAGS);
      alloc_valid   <= 1'b1;
      alloc_tag     <= 8'd0;
    end else begin
      free_count    <= count_next;
      alloc_valid   <= count_next != 9'd0;
      write_pointer <= write_next[7:0];
      if (write_next[8]) begin
        first_lap <= 1'b0;
      end
      if (take) begin
        peek_pointer <= peek_pointer + 8'd1;
      end

      if (push_first && (free_count == 9'd0 || (take && free_count == 9'd1))) begin
        alloc_tag <= first_tag;
      end else if (take) begin
        alloc_tag <= next_tag;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Error-response queue
  // ---------------------------------------------------------------------------
  logic [2:0] error_write;
  logic       error_pop;

  assign error_pop   = error_take && error_valid && link_active;
  assign error_valid = error_count != 4'd0;
  assign error_tag   = error_tags[error_read];

  always_ff @(posedge clk or negedge keep_rst_n) begin
    if (!keep_rst_n) begin
      for (int i = 0; i < ERROR_DEPTH; i++) begin
        error_tags[i] <= 8'h00;
      end
      error_write <= 3'd0;
      error_read  <= 3'd0;
      error_count <= 4'd0;
    end else begin
      if (timeout_push) begin
        error_tags[error_write] <= visited_tag;
        error_write             <= error_write + 3'd1;
      end
      if (error_pop) begin
        error_read <= error_read + 3'd1;
      end
      error_count <= error_count + {3'd0, timeout_push} - {3'd0, error_pop};
    end
  end

endmodule
