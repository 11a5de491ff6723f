// Tanglang-L1T cache top

module tanglang_l1t
  import l1t_pkg::*;
#(
  parameter int MSHR_ENTRIES = 82
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          pclk,
  input  logic          presetn,

  input  logic          req_valid,
  output logic          req_ready,
  input  logic [1:0]    req_kind,
  input  logic [34:0]   req_line,
  input  logic [31:0]   req_mask,
  input  logic [159:0]  req_offset,
  input  logic [19:0]   req_dest,

  output logic          rsp_valid,
  output logic [1023:0] rsp_data,
  output logic [31:0]   rsp_mask,
  output logic [159:0]  rsp_offset,
  output logic [19:0]   rsp_dest,

  output logic          miss_valid,
  input  logic          miss_ready,
  output logic [34:0]   miss_line,
  output logic [3:0]    miss_sectors,
  output logic [7:0]    miss_id,

  input  logic          fill_valid,
  input  logic [7:0]    fill_id,
  input  logic [1:0]    fill_sector,
  input  logic [255:0]  fill_data,

  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [11:0]   apb_paddr,
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,

  input  logic          scan_en,
  input  logic [23:0]   scan_in,
  output logic [23:0]   scan_out
);

  // Clocks and resets
  logic [3:0] clk_group;
  logic       pclk_group3;
  logic       core_reset_n;
  logic       apb_reset_n;

  l1t_test_clock u_test_clock (
    .clk         (clk),
    .pclk        (pclk),
    .scan_en     (scan_en),
    .clk_group   (clk_group),
    .pclk_group3 (pclk_group3)
  );

  l1t_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .reset_n_out (core_reset_n)
  );

  l1t_reset_sync u_apb_reset_sync (
    .clk         (pclk),
    .reset_n_in  (presetn),
    .reset_n_out (apb_reset_n)
  );

  // Scan is stitched after synthesis
  assign scan_out = '0;

  // Periphery
  logic        control_count_enable;
  logic [7:0]  control_mshr_limit;
  logic        control_write;
  logic        access_request;
  logic        access_write;
  logic [3:0]  access_select;
  logic        access_write_bit;
  logic        access_done;
  logic        access_error;
  logic [47:0] access_read_data;
  logic        cfg_counter_enable;
  logic [7:0]  cfg_mshr_limit;
  logic        core_access_start;
  logic        core_access_write;
  logic [3:0]  core_access_select;
  logic        core_access_write_bit;
  logic [47:0] core_read_data;
  logic [7:0]  event_pulse;
  logic        fill_error_pulse;
  logic [7:0]  mshr_in_use;

  l1t_apb_regs #(
    .MSHR_ENTRIES (MSHR_ENTRIES)
  ) u_apb_regs (
    .pclk                 (pclk_group3),
    .apb_reset_n          (apb_reset_n),
    .apb_psel             (apb_psel),
    .apb_penable          (apb_penable),
    .apb_pwrite           (apb_pwrite),
    .apb_paddr            (apb_paddr),
    .apb_pwdata           (apb_pwdata),
    .apb_prdata           (apb_prdata),
    .apb_pready           (apb_pready),
    .apb_pslverr          (apb_pslverr),
    .control_count_enable (control_count_enable),
    .control_mshr_limit   (control_mshr_limit),
    .control_write        (control_write),
    .access_request       (access_request),
    .access_write         (access_write),
    .access_select        (access_select),
    .access_write_bit     (access_write_bit),
    .access_done          (access_done),
    .access_error         (access_error),
    .access_read_data     (access_read_data)
  );

  l1t_cdc #(
    .MSHR_ENTRIES (MSHR_ENTRIES)
  ) u_cdc (
    .pclk                  (pclk_group3),
    .apb_reset_n           (apb_reset_n),
    .control_count_enable  (control_count_enable),
    .control_mshr_limit    (control_mshr_limit),
    .control_write         (control_write),
    .access_request        (access_request),
    .access_write          (access_write),
    .access_select         (access_select),
    .access_write_bit      (access_write_bit),
    .access_done           (access_done),
    .access_error          (access_error),
    .access_read_data      (access_read_data),
    .clk                   (clk_group[3]),
    .core_reset_n          (core_reset_n),
    .cfg_counter_enable    (cfg_counter_enable),
    .cfg_mshr_limit        (cfg_mshr_limit),
    .core_access_start     (core_access_start),
    .core_access_write     (core_access_write),
    .core_access_select    (core_access_select),
    .core_access_write_bit (core_access_write_bit),
    .core_read_data        (core_read_data)
  );

  l1t_counters u_counters (
    .clk                (clk_group[3]),
    .core_reset_n       (core_reset_n),
    .cfg_counter_enable (cfg_counter_enable),
    .event_pulse        (event_pulse),
    .fill_error_pulse   (fill_error_pulse),
    .mshr_in_use        (mshr_in_use),
    .access_start       (core_access_start),
    .access_write       (core_access_write),
    .access_select      (core_access_select),
    .access_write_bit   (core_access_write_bit),
    .read_data          (core_read_data)
  );

  // Lookup to MSHR
  logic                    search_load;
  logic [LINE_BITS-1:0]    search_line;
  logic                    match_load;
  logic                    bypass_same_line;
  logic                    found;
  logic [ID_BITS-1:0]      found_id;
  logic [1:0]              found_way;
  logic [SECTORS-1:0]      found_requested;
  logic [SECTORS-1:0]      found_received;
  logic                    found_dropped;
  logic                    found_draining;
  logic [SLOT_BITS-1:0]    found_tail;
  logic                    entry_free;
  logic [ID_BITS-1:0]      alloc_id;
  logic                    alloc_valid;
  logic [LINE_BITS-1:0]    alloc_line;
  logic [1:0]              alloc_way;
  logic [SECTORS-1:0]      alloc_requested;
  logic [SECTORS-1:0]      alloc_received;
  logic                    alloc_tag_written;
  logic                    merge_valid;
  logic [SECTORS-1:0]      merge_add;
  logic                    drop_line;
  logic                    drop_all;

  // Lookup to tags and set state
  logic                    tag_read_enable;
  logic [SET_BITS-1:0]     tag_read_set;
  logic                    request_valid;
  logic [SET_BITS-1:0]     request_set;
  logic [TAG_BITS-1:0]     request_tag;
  logic [WAYS-1:0]         way_match;
  logic                    tag_create_valid;
  logic [1:0]              tag_create_way;
  logic                    tag_nearly_full;
  logic                    tag_written_valid;
  logic [ID_BITS-1:0]      tag_written_id;
  logic [SET_BITS-1:0]     capture_set;
  logic [SETS-1:0]         capture_vector;
  logic [WAYS*SECTORS-1:0] held_valid;
  logic [WAYS-1:0]         held_lock;
  logic [2:0]              held_lru;
  logic [WAYS-1:0]         touch_ways;
  logic [WAYS-1:0]         lock_ways;
  logic [WAYS-1:0]         clear_ways;
  logic                    clear_all;

  // Waiters and misses
  logic                    slot_available;
  logic [SLOT_BITS-1:0]    slot;
  logic                    append_valid;
  payload_t                append_payload;
  logic                    link_valid;
  logic [SLOT_BITS-1:0]    link_tail;
  logic                    miss_full;
  logic                    miss_sent;
  logic                    miss_push;
  logic [LINE_BITS-1:0]    miss_push_line;
  logic [SECTORS-1:0]      miss_push_sectors;
  logic [ID_BITS-1:0]      miss_push_id;

  // D slot
  logic                    c_advance;
  logic                    c_read;
  logic [1:0]              c_way;
  logic [SECTORS-1:0]      c_sectors;
  payload_t                c_payload;
  logic                    stall;
  logic                    hit_valid;
  logic [SET_BITS-1:0]     hit_set;
  logic [1:0]              hit_way;
  logic [COLUMNS-1:0]      hit_columns;
  logic                    drain_read;
  logic                    replay;
  logic [1023:0]           line_data;
  payload_t                waiter_payload;

  // Fill path
  logic [ID_BITS-1:0]      fill_read_id;
  logic [1:0]              fill_read_sector;
  logic                    fill_unsent;
  logic                    fill_entry_valid;
  logic [SET_BITS-1:0]     fill_entry_set;
  logic [1:0]              fill_entry_way;
  logic [SECTORS-1:0]      fill_entry_requested;
  logic [SECTORS-1:0]      fill_entry_received;
  logic                    fill_entry_dropped;
  logic [SLOT_BITS-1:0]    fill_entry_head;
  logic [SLOT_BITS-1:0]    fill_entry_tail;
  logic                    complete_predicted;
  logic [ID_BITS-1:0]      f2_id;
  logic                    fill_accept;
  logic                    fill_drop;
  logic                    fill_complete;
  logic                    fill_set_valid;
  logic [1:0]              f2_sector;
  logic [SET_BITS-1:0]     f2_set;
  logic [1:0]              f2_way;
  logic [SLOT_BITS-1:0]    f2_head;
  logic [SLOT_BITS-1:0]    f2_tail;
  logic [255:0]            f2_data;

  // Drain
  logic [MSHR_ENTRIES-1:0] draining;
  logic                    unwritten_done;
  logic                    drained_valid;
  logic                    serve_first;
  logic                    read_first;
  logic [ID_BITS-1:0]      pick_id;
  logic [SLOT_BITS-1:0]    pick_head;
  logic [SLOT_BITS-1:0]    pick_tail;
  logic [SET_BITS-1:0]     pick_set;
  logic [1:0]              pick_way;
  logic                    drain_ready;
  logic                    drain_deadline;
  logic [SLOT_BITS-1:0]    drain_first_waiter;
  logic [SLOT_BITS-1:0]    drain_walk_waiter;
  logic [SET_BITS-1:0]     drain_set;
  logic [1:0]              drain_way;
  logic                    drain_issue;
  logic [SLOT_BITS-1:0]    drain_first_next;
  logic [SLOT_BITS-1:0]    drain_complete_next;
  logic [SLOT_BITS-1:0]    drain_walk_next;
  logic [SLOT_BITS-1:0]    drain_after_waiter;
  logic [SLOT_BITS-1:0]    drain_after_next;
  logic                    head_valid;
  logic [ID_BITS-1:0]      first_id;
  logic [ID_BITS-1:0]      walk_id;
  logic                    free_valid;
  logic [SET_BITS-1:0]     free_set;
  logic [1:0]              free_way;
  logic                    drain_bank_valid;
  logic                    write_conflict;
  logic                    write_hold;
  logic [1:0]              drain_bank;
  logic                    withhold_first;
  logic                    withhold_tag;
  logic                    withhold_starved;
  logic                    slot_certain;
  logic                    slot_reserved;
  logic                    event_accept;
  logic                    event_hit;
  logic                    event_merge;
  logic                    event_retry;

  l1t_lookup u_lookup (
    .clk               (clk_group[2]),
    .core_reset_n      (core_reset_n),
    .req_valid         (req_valid),
    .req_ready         (req_ready),
    .req_kind          (req_kind),
    .req_line          (req_line),
    .req_mask          (req_mask),
    .req_offset        (req_offset),
    .req_dest          (req_dest),
    .search_load       (search_load),
    .search_line       (search_line),
    .match_load        (match_load),
    .bypass_same_line  (bypass_same_line),
    .found             (found),
    .found_id          (found_id),
    .found_way         (found_way),
    .found_requested   (found_requested),
    .found_received    (found_received),
    .found_dropped     (found_dropped),
    .found_draining    (found_draining),
    .found_tail        (found_tail),
    .entry_free        (entry_free),
    .alloc_id          (alloc_id),
    .alloc_valid       (alloc_valid),
    .alloc_line        (alloc_line),
    .alloc_way         (alloc_way),
    .alloc_requested   (alloc_requested),
    .alloc_received    (alloc_received),
    .alloc_tag_written (alloc_tag_written),
    .merge_valid       (merge_valid),
    .merge_add         (merge_add),
    .drop_line         (drop_line),
    .drop_all          (drop_all),
    .tag_read_enable   (tag_read_enable),
    .tag_read_set      (tag_read_set),
    .request_valid     (request_valid),
    .request_set       (request_set),
    .request_tag       (request_tag),
    .way_match         (way_match),
    .tag_create_valid  (tag_create_valid),
    .tag_create_way    (tag_create_way),
    .tag_nearly_full   (tag_nearly_full),
    .capture_set       (capture_set),
    .capture_vector    (capture_vector),
    .held_valid        (held_valid),
    .held_lock         (held_lock),
    .held_lru          (held_lru),
    .touch_ways        (touch_ways),
    .lock_ways         (lock_ways),
    .clear_ways        (clear_ways),
    .clear_all         (clear_all),
    .slot_available    (slot_available),
    .append_valid      (append_valid),
    .append_payload    (append_payload),
    .link_valid        (link_valid),
    .link_tail         (link_tail),
    .miss_full         (miss_full),
    .miss_push         (miss_push),
    .miss_push_line    (miss_push_line),
    .miss_push_sectors (miss_push_sectors),
    .miss_push_id      (miss_push_id),
    .c_advance         (c_advance),
    .c_read            (c_read),
    .c_way             (c_way),
    .c_sectors         (c_sectors),
    .c_payload         (c_payload),
    .stall             (stall),
    .f2_accept         (fill_accept),
    .f2_id             (f2_id),
    .withhold_first    (withhold_first),
    .withhold_tag      (withhold_tag),
    .withhold_starved  (withhold_starved),
    .slot_certain      (slot_certain),
    .slot_reserved     (slot_reserved),
    .free_event        (free_valid),
    .drain_event       (drain_issue),
    .miss_event        (miss_sent),
    .event_accept      (event_accept),
    .event_hit         (event_hit),
    .event_merge       (event_merge),
    .event_retry       (event_retry)
  );

  l1t_mshr #(
    .MSHR_ENTRIES (MSHR_ENTRIES)
  ) u_mshr (
    .clk               (clk_group[0]),
    .core_reset_n      (core_reset_n),
    .limit             (cfg_mshr_limit),
    .search_load       (search_load),
    .search_line       (search_line),
    .match_load        (match_load),
    .bypass_same_line  (bypass_same_line),
    .found             (found),
    .found_id          (found_id),
    .found_way         (found_way),
    .found_requested   (found_requested),
    .found_received    (found_received),
    .found_dropped     (found_dropped),
    .found_draining    (found_draining),
    .found_tail        (found_tail),
    .entry_free        (entry_free),
    .alloc_id          (alloc_id),
    .alloc_valid       (alloc_valid),
    .alloc_line        (alloc_line),
    .alloc_way         (alloc_way),
    .alloc_requested   (alloc_requested),
    .alloc_received    (alloc_received),
    .alloc_tag_written (alloc_tag_written),
    .alloc_slot        (slot),
    .merge_valid       (merge_valid),
    .merge_add         (merge_add),
    .merge_slot        (slot),
    .drop_line         (drop_line),
    .drop_all          (drop_all),
    .fill_read_id      (fill_read_id),
    .fill_valid        (fill_entry_valid),
    .fill_set          (fill_entry_set),
    .fill_way          (fill_entry_way),
    .fill_requested    (fill_entry_requested),
    .fill_received     (fill_entry_received),
    .fill_dropped      (fill_entry_dropped),
    .fill_head         (fill_entry_head),
    .fill_tail         (fill_entry_tail),
    .fill_accept       (fill_accept),
    .fill_id           (f2_id),
    .fill_sector       (f2_sector),
    .fill_complete     (fill_complete),
    .written_valid     (tag_written_valid),
    .written_id        (tag_written_id),
    .draining          (draining),
    .unwritten_done    (unwritten_done),
    .pick_id           (pick_id),
    .pick_head         (pick_head),
    .pick_tail         (pick_tail),
    .pick_set          (pick_set),
    .pick_way          (pick_way),
    .first_id          (first_id),
    .walk_id           (walk_id),
    .head_valid        (head_valid),
    .head_value        (drain_first_next),
    .drained_valid     (drained_valid),
    .drained_first     (serve_first),
    .free_valid        (free_valid),
    .free_set          (free_set),
    .free_way          (free_way),
    .in_use            (mshr_in_use)
  );

  l1t_tag_array u_tag_array (
    .clk           (clk_group[2]),
    .core_reset_n  (core_reset_n),
    .scan_en       (scan_en),
    .read_enable   (tag_read_enable),
    .read_set      (tag_read_set),
    .request_set   (request_set),
    .request_tag   (request_tag),
    .way_match     (way_match),
    .create_valid  (tag_create_valid),
    .create_way    (tag_create_way),
    .create_id     (alloc_id),
    .written_valid (tag_written_valid),
    .written_id    (tag_written_id),
    .nearly_full   (tag_nearly_full)
  );

  l1t_sector_state u_sector_state (
    .clk          (clk_group[2]),
    .core_reset_n (core_reset_n),
    .capture_set  (capture_set),
    .capture_vector (capture_vector),
    .hold         (stall),
    .held_valid   (held_valid),
    .held_lock    (held_lock),
    .held_lru     (held_lru),
    .update_valid (request_valid),
    .update_set   (request_set),
    .touch_ways   (touch_ways),
    .lock_ways    (lock_ways),
    .clear_ways   (clear_ways),
    .clear_all    (clear_all),
    .fill_valid   (fill_set_valid),
    .fill_set     (f2_set),
    .fill_way     (f2_way),
    .fill_sector  (f2_sector),
    .free_valid   (free_valid),
    .free_set     (free_set),
    .free_way     (free_way)
  );

  l1t_waiter_store u_waiter_store (
    .clk              (clk_group[2]),
    .core_reset_n     (core_reset_n),
    .scan_en          (scan_en),
    .drain_bank_valid (drain_bank_valid),
    .drain_bank       (drain_bank),
    .slot_available   (slot_available),
    .slot             (slot),
    .append_valid     (append_valid),
    .append_payload   (append_payload),
    .link_valid       (link_valid),
    .link_tail        (link_tail),
    .read_valid       (drain_issue),
    .read_first       (read_first),
    .first_slot       (drain_first_waiter),
    .walk_slot        (drain_walk_waiter),
    .write_conflict   (write_conflict),
    .write_hold       (write_hold),
    .complete_slot    (f2_head),
    .complete_next    (drain_complete_next),
    .walk_next        (drain_walk_next),
    .after_slot       (drain_after_waiter),
    .after_next       (drain_after_next),
    .read_payload     (waiter_payload)
  );

  l1t_miss_queue u_miss_queue (
    .clk          (clk_group[2]),
    .core_reset_n (core_reset_n),
    .push_valid   (miss_push),
    .push_line    (miss_push_line),
    .push_sectors (miss_push_sectors),
    .push_id      (miss_push_id),
    .full         (miss_full),
    .sent         (miss_sent),
    .probe_id     (fill_read_id),
    .probe_sector (fill_read_sector),
    .probe_unsent (fill_unsent),
    .miss_valid   (miss_valid),
    .miss_ready   (miss_ready),
    .miss_line    (miss_line),
    .miss_sectors (miss_sectors),
    .miss_id      (miss_id)
  );

  l1t_fill_in u_fill_in (
    .clk                (clk_group[2]),
    .core_reset_n       (core_reset_n),
    .fill_valid         (fill_valid),
    .fill_id            (fill_id),
    .fill_sector        (fill_sector),
    .fill_data          (fill_data),
    .read_id            (fill_read_id),
    .read_sector        (fill_read_sector),
    .entry_unsent       (fill_unsent),
    .entry_valid        (fill_entry_valid),
    .entry_set          (fill_entry_set),
    .entry_way          (fill_entry_way),
    .entry_requested    (fill_entry_requested),
    .entry_received     (fill_entry_received),
    .entry_dropped      (fill_entry_dropped),
    .entry_head         (fill_entry_head),
    .entry_tail         (fill_entry_tail),
    .merge_valid        (merge_valid),
    .drop_line          (drop_line),
    .drop_all           (drop_all),
    .update_id          (found_id),
    .merge_add          (merge_add),
    .merge_slot         (slot),
    .complete_predicted (complete_predicted),
    .f2_id              (f2_id),
    .accept             (fill_accept),
    .drop               (fill_drop),
    .complete           (fill_complete),
    .set_valid          (fill_set_valid),
    .f2_sector          (f2_sector),
    .f2_set             (f2_set),
    .f2_way             (f2_way),
    .f2_head            (f2_head),
    .f2_tail            (f2_tail),
    .f2_data            (f2_data)
  );

  l1t_drain #(
    .MSHR_ENTRIES (MSHR_ENTRIES)
  ) u_drain (
    .clk                (clk_group[2]),
    .core_reset_n       (core_reset_n),
    .complete_valid     (fill_complete),
    .complete_id        (f2_id),
    .complete_head      (f2_head),
    .complete_tail      (f2_tail),
    .complete_set       (f2_set),
    .complete_way       (f2_way),
    .complete_predicted (complete_predicted),
    .slot_certain       (slot_certain),
    .slot_reserved      (slot_reserved),
    .draining           (draining),
    .unwritten_done     (unwritten_done),
    .pick_id            (pick_id),
    .pick_head          (pick_head),
    .pick_tail          (pick_tail),
    .pick_set           (pick_set),
    .pick_way           (pick_way),
    .ready              (drain_ready),
    .deadline           (drain_deadline),
    .first_waiter       (drain_first_waiter),
    .walk_waiter        (drain_walk_waiter),
    .set                (drain_set),
    .way                (drain_way),
    .issue              (drain_issue),
    .complete_next      (drain_complete_next),
    .walk_next          (drain_walk_next),
    .after_waiter       (drain_after_waiter),
    .after_next         (drain_after_next),
    .first_next         (drain_first_next),
    .first_id           (first_id),
    .walk_id            (walk_id),
    .head_valid         (head_valid),
    .drained_valid      (drained_valid),
    .serve_first        (serve_first),
    .read_first         (read_first),
    .next_bank_valid    (drain_bank_valid),
    .next_bank          (drain_bank),
    .withhold_first     (withhold_first),
    .withhold_tag       (withhold_tag),
    .withhold_starved   (withhold_starved)
  );

  l1t_data_array u_data_array (
    .clk          (clk_group[1]),
    .core_reset_n (core_reset_n),
    .scan_en      (scan_en),
    .hit_valid    (hit_valid),
    .hit_set      (hit_set),
    .hit_way      (hit_way),
    .hit_columns  (hit_columns),
    .drain_read   (drain_read),
    .drain_set    (drain_set),
    .drain_way    (drain_way),
    .fill_valid   (fill_accept),
    .fill_set     (f2_set),
    .fill_way     (f2_way),
    .fill_sector  (f2_sector),
    .fill_data    (f2_data),
    .replay       (replay),
    .line_data    (line_data)
  );

  l1t_response u_response (
    .clk            (clk_group[1]),
    .core_reset_n   (core_reset_n),
    .c_advance      (c_advance),
    .c_read         (c_read),
    .c_set          (request_set),
    .c_way          (c_way),
    .c_sectors      (c_sectors),
    .c_payload      (c_payload),
    .drain_ready    (drain_ready),
    .drain_deadline (drain_deadline),
    .drain_issue    (drain_issue),
    .write_conflict (write_conflict),
    .write_hold     (write_hold),
    .hit_valid      (hit_valid),
    .hit_set        (hit_set),
    .hit_way        (hit_way),
    .hit_columns    (hit_columns),
    .drain_read     (drain_read),
    .replay         (replay),
    .stall          (stall),
    .line_data      (line_data),
    .waiter_payload (waiter_payload),
    .rsp_valid      (rsp_valid),
    .rsp_data       (rsp_data),
    .rsp_mask       (rsp_mask),
    .rsp_offset     (rsp_offset),
    .rsp_dest       (rsp_dest)
  );

  // Events for the counters
  assign event_pulse = {fill_drop, fill_accept, replay, event_retry, event_merge, miss_sent, event_hit, event_accept};
  assign fill_error_pulse = fill_drop;

endmodule
