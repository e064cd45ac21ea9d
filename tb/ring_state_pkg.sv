// State of the other 23 stops and of the checker's view of the stop under test
package ring_state_pkg;
  import bayamo_tb_pkg::*;

  // Entry of a ring input queue
  typedef struct {
    int channel = '0;
    logic [271:0] bits = '0;
    longint ready_cycle = '0;
    bit filler = '0;
    int wait_key = '0;
    bit lookup = '0;
    bit probe = '0;
    line_t line = '0;
  } in_entry_t;

  // Flit that travels through the other stops
  typedef struct {
    int channel = '0;
    logic [271:0] bits = '0;
    int position = '0;
    longint due = '0;
    bit filler = '0;
  } walk_item_t;

  // Flit expected at the ring output
  typedef struct {
    int channel = '0;
    logic [271:0] bits = '0;
    int match = '0;
    longint taken = '0;
    int latency = '0;
    bit filler = '0;
    int decision = '0;
    logic [7:0] merged = '0;
  } expect_t;

  localparam int MATCH_EXACT = 0;
  localparam int MATCH_REQUEST = 1;
  localparam int MATCH_RECORD = 2;

  localparam int DECIDE_NONE = 0;
  localparam int DECIDE_FORWARD = 1;
  localparam int DECIDE_HOLD = 2;
  localparam int DECIDE_EITHER = 3;
  localparam int DECIDE_ANY = 4;

  // Transaction of a requester among the other stops
  typedef struct {
    bit valid = '0;
    line_t line = '0;
    logic [3:0] op = '0;
    int retry = '0;
    int home = '0;
    bit granted = '0;
    logic [3:0] grant = '0;
    logic [7:0] grant_record = '0;
    int index = '0;
    int beats = '0;
    value_t value = '0;
    longint issued = '0;
    bit nodata = '0;
    bit wb_sent = '0;
  } env_request_t;

  // Tracker entry of a home among the other stops
  typedef struct {
    bit occupied = '0;
    bit active = '0;
    int requester = '0;
    int tag = '0;
    logic [3:0] op = '0;
    logic [23:0] waiting = '0;
    int last_winner = '0;
    int reserved_for = '0;
    int index = '0;
    bit returned = '0;
    bit have_record = '0;
    logic [7:0] record = '0;
    bit pending_record = '0;
    logic [7:0] early_record = '0;
    logic [7:0] own_record = '0;
    bit write_wait = '0;
    int write_beats = '0;
    value_t write_value = '0;
    bit granted = '0;
  } env_home_t;

  // Tracker entry of the stop under test, by line
  typedef struct {
    bit active = '0;
    int requester = '0;
    int tag = '0;
    logic [3:0] op = '0;
    line_t line = '0;
    logic [23:0] waiting = '0;
    int last_winner = '0;
    int reserved_for = '0;
    int index = '0;
    bit index_known = '0;
    longint done_cycle = '0;
    bit done_crossing = '0;
    longint done_last = '0;
    bit maybe_free = '0;
    bit returned = '0;
    bit record_complete = '0;
    logic [7:0] record = '0;
    logic [7:0] own_record = '0;
    bit grant_expected = '0;
    logic [3:0] grant_op = '0;
    bit granted = '0;
    bit data_from_memory = '0;
    bit write_wait = '0;
    int write_beats = '0;
    value_t write_value = '0;
    bit write_sent = '0;
    bit write_command = '0;
    bit ack_w = '0;
    longint ordered_cycle = '0;
    bit grant_unsure = '0;
    logic [7:0] record_kept = '0;
  } home_entry_t;

  // Ordering-leg request taken by the stop under test as home
  typedef struct {
    req_t request = '0;
    longint taken = '0;
    int hold = '0;
    int link = '0;
    bit relaxed = '0;
  } arrival_t;

  // Visible decision of the stop under test as home
  typedef struct {
    int kind = '0;
    int stop = '0;
    int tag = '0;
    line_t line = '0;
    longint cycle = '0;
    req_t request = '0;
  } decision_t;

  localparam int SEEN_RETRY = 1;
  localparam int SEEN_ORDER = 2;
  localparam int SEEN_WB_GO = 3;
  localparam int SEEN_WB_DROP = 4;

  // Local request table entry as seen from the ports
  typedef struct {
    bit valid = '0;
    line_t line = '0;
    logic [3:0] op = '0;
    int cluster_tag = '0;
    logic [2:0] cluster_op = '0;
    int retry = '0;
    bit retry_pending = '0;
    bit ordered = '0;
    bit upgrade_lost = '0;
    int lost_snoop_key = '0;
    bit lost_snoop_inside = '0;
    bit stale = '0;
    bit orphan = '0;
    int home = '0;
    int index = '0;
    logic [3:0] grant = '0;
    logic [7:0] grant_record = '0;
    int beats_in = '0;
    value_t fill_value = '0;
    bit ack_expected = '0;
    bit wb_go = '0;
    longint wb_go_cycle = '0;
    bit wb_done_seen = '0;
    int wb_beats_out = '0;
    value_t wb_value = '0;
    longint sent_cycle = '0;
    bit return_expected = '0;
    int return_beats = '0;
    bit wr_done_expected = '0;
    bit nodata_home_expected = '0;
    longint stale_cycle = '0;
    int fill_src = '0;
    bit [1:0] beat_mask = '0;
    bit [1:0] delivered = '0;
    bit early_beat = '0;
    bit return_optional = '0;
    bit nodata_in = '0;
    bit nodata_pass_expected = '0;
  } local_entry_t;

  // Cluster request waiting for its visible effect
  typedef struct {
    creq_t request = '0;
    longint cycle = '0;
    value_t value = '0;
    bit resolved = '0;
    bit immediate_done = '0;
    longint resolved_cycle = '0;
    int order = '0;
  } cluster_request_t;

  // Data beats the stop under test must send
  typedef struct {
    int dest = '0;
    int tag = '0;
    bit write = '0;
    line_t line = '0;
    int kind = '0;
    bit [1:0] seen = '0;
    value_t value = '0;
    bit check_golden = '0;
    longint created = '0;
  } data_expect_t;

  localparam int DATA_SUPPLY = 1;
  localparam int DATA_MEMORY = 2;
  localparam int DATA_WRITEBACK = 3;
  localparam int DATA_RETURN = 4;

endpackage
