module ha_allocator
  import ha_pkg::*;
#(
  parameter int ENTRIES = ha_pkg::ENTRIES
) (
  input  logic                    clk_core,
  input  logic                    rst_n,

  // receive queue heads
  input  logic                    mesh_valid,
  input  logic                    mesh_allocate,
  input  logic [PAIR_W-1:0]       mesh_pair,
  input  logic                    mesh_room,
  output logic                    mesh_pop,
  input  logic                    d2d_valid,
  input  logic                    d2d_allocate,
  input  logic [PAIR_W-1:0]       d2d_pair,
  input  logic                    d2d_room,
  output logic                    d2d_pop,

  // configuration
  input  logic [PAIRS-1:0][5:0]   reserve_min,
  input  logic [PAIRS-1:0][7:0]   starve_threshold,
  input  logic [15:0]             hold_timeout,
  input  logic                    enable,
  input  logic                    reserve_write,
  input  logic [PAIR_W-1:0]       reserve_pair,
  input  logic [5:0]              reserve_value,

  // retirement, registered by the entry engine
  input  logic                    retire_valid,
  input  logic [ENTRIES-1:0]      retire_entry,
  input  logic [PAIR_W-1:0]       retire_pair,

  // decision
  output logic                    decide,
  output logic                    decide_d2d,
  output logic                    grant,
  output logic                    retry_counted,
  output logic [ENTRIES-1:0]      grant_entry,
  output logic                    hold_started,
  output logic                    hold_active,
  output logic [ENTRIES-1:0]      free_entry,
  output logic                    all_free
);

  localparam int SHARED_W = 7;

  function automatic logic [ENTRIES-1:0] prefix_or(input logic [ENTRIES-1:0] value);
    logic [ENTRIES-1:0] result;
    result = value;
    for (int step = 1; step < ENTRIES; step = step * 2) begin
      result = result | (result << step);
    end
    return result;
  endfunction

  function automatic logic [6:0] positive_part(input logic [6:0] value);
    return value[6] ? 7'd0 : value;
  endfunction

  // registered loop state
  logic [ENTRIES-1:0]          free_unheld;
  logic [ENTRIES-1:0]          hold_entry;
  logic [PAIR_W-1:0]           hold_pair;
  logic [15:0]                 hold_timer;
  logic [PAIRS-1:0][6:0]       headroom;
  logic [PAIRS-1:0]            below_min;
  logic [PAIRS-1:0][7:0]       starve_remaining;
  logic [PAIRS-1:0]            starving;
  logic [SHARED_W-1:0]         shared_free;
  logic                        shared_available;
  logic [DIE_W-1:0]            round_robin_die;

  logic                        mesh_candidate;
  logic                        d2d_candidate;
  logic [DIE_W-1:0]            mesh_distance;
  logic [DIE_W-1:0]            d2d_distance;
  logic                        mesh_wins;
  logic                        pick_mesh;
  logic                        pick_d2d;
  logic [PAIR_W-1:0]           pick_pair;
  logic                        mesh_hold_hit;
  logic                        d2d_hold_hit;
  logic                        mesh_fits;
  logic                        d2d_fits;
  logic                        hold_hit;
  logic                        pick_below;
  logic [ENTRIES-1:0]          first_free;
  logic                        same_pair;
  logic [PAIRS-1:0]            above_min;
  logic                        retire_within;
  logic                        retire_to_shared;
  logic                        take_from_shared;
  logic                        hold_expired;
  logic                        hold_release;
  logic                        hold_start;
  logic [1:0]                  shared_up;
  logic [SHARED_W-1:0]         shared_next;
  logic                        shared_available_next;
  logic [6:0]                  written_headroom;
  logic                        reload;
  logic [PAIR_W-1:0]           reload_pair;
  logic [6:0]                  reload_old;
  logic [SHARED_W-1:0]         reloaded_shared;
  logic [PAIR_W-1:0]           lowest_starving;
  logic [ENTRIES-1:0]          free_next;
  logic [ENTRIES-1:0]          hold_entry_next;

  // die arbitration, a starving pair first, then round robin over dies
  assign mesh_candidate = mesh_valid && mesh_allocate && mesh_room;
  assign d2d_candidate = d2d_valid && d2d_allocate && d2d_room;
  assign mesh_distance = mesh_pair[DIE_W-1:0] - round_robin_die;
  assign d2d_distance = d2d_pair[DIE_W-1:0] - round_robin_die;
  assign mesh_wins = starving[mesh_pair] == starving[d2d_pair] ? mesh_distance <= d2d_distance : starving[mesh_pair];
  assign pick_mesh = mesh_candidate && (!d2d_candidate || mesh_wins);
  assign pick_d2d = d2d_candidate && !pick_mesh;
  assign pick_pair = pick_d2d ? d2d_pair : mesh_pair;

  assign decide = pick_mesh || pick_d2d;
  assign decide_d2d = pick_d2d;
  assign mesh_pop = mesh_valid && (!mesh_allocate || pick_mesh);
  assign d2d_pop = d2d_valid && (!d2d_allocate || pick_d2d);

  // reservation check per head, then select
  assign mesh_hold_hit = hold_active && hold_pair == mesh_pair;
  assign d2d_hold_hit = hold_active && hold_pair == d2d_pair;
  assign mesh_fits = mesh_hold_hit || below_min[mesh_pair] || shared_available;
  assign d2d_fits = d2d_hold_hit || below_min[d2d_pair] || shared_available;
  assign grant = enable && (pick_mesh && mesh_fits || pick_d2d && d2d_fits);
  assign retry_counted = enable && decide && !grant;
  assign hold_hit = pick_d2d ? d2d_hold_hit : mesh_hold_hit;
  assign pick_below = pick_d2d ? below_min[d2d_pair] : below_min[mesh_pair];

  // first free entry that is not held
  assign first_free = free_unheld & ~(prefix_or(free_unheld) << 1);
  assign grant_entry = !grant ? '0 : hold_hit ? hold_entry : first_free;

  // shared pool accounting, shared = free - unused reservations - held
  assign same_pair = retire_valid && grant && retire_pair == pick_pair;
  assign retire_within = !above_min[retire_pair];
  assign retire_to_shared = retire_valid && (!retire_within || same_pair);
  assign take_from_shared = grant && (!pick_below || same_pair);

  // hold for the lowest starving pair
  assign hold_expired = hold_active && hold_timer[15:1] == '0;
  assign hold_release = hold_active && (grant && hold_hit || !enable || hold_expired);
  assign hold_start = !hold_active && enable && retire_valid && !retire_within && |starving;
  assign hold_started = hold_start;

  always_comb begin
    lowest_starving = '0;
    for (int p = PAIRS - 1; p >= 0; p--) begin
      if (starving[p]) begin
        lowest_starving = PAIR_W'(p);
      end
    end
  end

  // a minimum is written only while the slice is disabled and idle; the pair's
  // headroom changes in the write cycle and the shared count follows one cycle later
  assign written_headroom = headroom[reserve_pair] + 7'(reserve_value) - 7'(reserve_min[reserve_pair]);
  assign reloaded_shared = shared_free + reload_old - positive_part(headroom[reload_pair]);

  assign shared_up = 2'(retire_to_shared && !hold_start) + 2'(hold_release);
  assign shared_next = reload ? reloaded_shared : shared_free + SHARED_W'(shared_up) - SHARED_W'(take_from_shared);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      reload <= 1'b0;
    end else begin
      reload <= reserve_write;
    end
  end

  always_ff @(posedge clk_core) begin
    reload_pair <= reserve_pair;
    reload_old <= positive_part(headroom[reserve_pair]);
  end

  always_comb begin
    if (reload) begin
      shared_available_next = !reloaded_shared[SHARED_W-1] && reloaded_shared != '0;
    end else if (shared_free > SHARED_W'(1)) begin
      shared_available_next = 1'b1;
    end else if (shared_free == SHARED_W'(1)) begin
      shared_available_next = shared_up != 2'd0 || !take_from_shared;
    end else begin
      shared_available_next = shared_up > 2'(take_from_shared);
    end
  end

  // free vector and hold
  assign free_next = (free_entry & ~grant_entry) | retire_entry;
  assign hold_entry_next = hold_start ? retire_entry : hold_active && !hold_release ? hold_entry : '0;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      free_entry <= '1;
      free_unheld <= '1;
      hold_entry <= '0;
      hold_active <= 1'b0;
      shared_free <= SHARED_W'(ENTRIES);
      shared_available <= 1'b1;
      round_robin_die <= '0;
    end else begin
      free_entry <= free_next;
      free_unheld <= free_next & ~hold_entry_next;
      hold_entry <= hold_entry_next;
      hold_active <= hold_start || hold_active && !hold_release;
      shared_free <= shared_next;
      shared_available <= shared_available_next;
      if (decide) begin
        round_robin_die <= pick_pair[DIE_W-1:0] + 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (hold_start) begin
      hold_pair <= lowest_starving;
      hold_timer <= hold_timeout;
    end else if (hold_active) begin
      hold_timer <= hold_timer - 1'b1;
    end
  end

  assign all_free = &free_entry;

  // per pair reservation headroom (minimum less occupancy) and starvation
  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    logic pick_this;
    logic take;
    logic give;
    logic write_this;
    logic clear;

    assign pick_this = decide && pick_pair == PAIR_W'(p);
    assign take = grant && pick_this;
    assign give = retire_valid && retire_pair == PAIR_W'(p);
    assign write_this = reserve_write && reserve_pair == PAIR_W'(p);
    assign clear = !enable || take || hold_expired && hold_pair == PAIR_W'(p);
    assign above_min[p] = headroom[p][6];

    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        headroom[p] <= '0;
        below_min[p] <= 1'b0;
      end else if (write_this) begin
        headroom[p] <= written_headroom;
        below_min[p] <= !written_headroom[6] && written_headroom != '0;
      end else if (take && !give) begin
        headroom[p] <= headroom[p] - 1'b1;
        below_min[p] <= !headroom[p][6] && headroom[p][5:1] != '0;
      end else if (give && !take) begin
        headroom[p] <= headroom[p] + 1'b1;
        below_min[p] <= !headroom[p][6];
      end
    end

    // counts retries down from the threshold, saturating at 255 retries
    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        starving[p] <= 1'b0;
      end else if (clear) begin
        starving[p] <= 1'b0;
      end else if (retry_counted && pick_this && starve_remaining[p] == '0) begin
        starving[p] <= starve_threshold[p] != 8'hff;
      end
    end

    always_ff @(posedge clk_core) begin
      if (clear) begin
        starve_remaining[p] <= starve_threshold[p];
      end else if (retry_counted && pick_this && starve_remaining[p] != '0) begin
        starve_remaining[p] <= starve_remaining[p] - 1'b1;
      end
    end
  end

endmodule
