// State of the other 23 stops and of the checker's view of the stop under test
package ring_state_pkg;
  import bayamo_tb_pkg::*;

  // Entry of a ring input queue
  typedef struct {
    int channel;
    logic [271:0] bits;
    longint ready_cycle;
    bit filler;
    int wait_key;
    bit lookup;
    bit probe;
    line_t line;
  } in_entry_t;

  // Flit that travels through the other stops
  typedef struct {
    int channel;
    logic [271:0] bits;
    int position;
    longint due;
    bit filler;
  } walk_item_t;

  // Flit expected at the ring output
  typedef struct {
    int channel;
    logic [271:0] bits;
    int match;
    longint taken;
    int latency;
    bit filler;
    int decision;
    logic [7:0] merged;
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
    bit valid;
    line_t line;
    logic [3:0] op;
    int retry;
    int home;
    bit granted;
    logic [3:0] grant;
    logic [7:0] grant_record;
    int index;
    int beats;
    value_t value;
    longint issued;
    bit nodata;
    bit wb_sent;
  } env_request_t;

  // Tracker entry of a home among the other stops
  typedef struct {
    bit occupied;
    bit active;
    int requester;
    int tag;
    logic [3:0] op;
    logic [23:0] waiting;
    int last_winner;
    int reserved_for;
    int index;
    bit returned;
    bit have_record;
    logic [7:0] record;
    bit pending_record;
    logic [7:0] early_record;
    logic [7:0] own_record;
    bit write_wait;
    int write_beats;
    value_t write_value;
    bit granted;
  } env_home_t;

  // Tracker entry of the stop under test, by line
  typedef struct {
    bit active;
    int requester;
    int tag;
    logic [3:0] op;
    line_t line;
    logic [23:0] waiting;
    int last_winner;
    int reserved_for;
    int index;
    bit index_known;
    longint done_cycle;
    bit done_crossing;
    longint done_last;
    bit maybe_free;
    bit returned;
    bit record_complete;
    logic [7:0] record;
    logic [7:0] own_record;
    bit grant_expected;
    logic [3:0] grant_op;
    bit granted;
    bit data_from_memory;
    bit write_wait;
    int write_beats;
    value_t write_value;
    bit write_sent;
    bit write_command;
    bit ack_w;
    longint ordered_cycle;
    bit grant_unsure;
    logic [7:0] record_kept;
  } home_entry_t;

  // Ordering-leg request taken by the stop under test as home
  typedef struct {
    req_t request;
    longint taken;
    int hold;
    int link;
    bit relaxed;
  } arrival_t;

  // Visible decision of the stop under test as home
  typedef struct {
    int kind;
    int stop;
    int tag;
    line_t line;
    longint cycle;
    req_t request;
  } decision_t;

  localparam int SEEN_RETRY = 1;
  localparam int SEEN_ORDER = 2;
  localparam int SEEN_WB_GO = 3;
  localparam int SEEN_WB_DROP = 4;

  // Local request table entry as seen from the ports
  typedef struct {
    bit valid;
    line_t line;
    logic [3:0] op;
    int cluster_tag;
    logic [2:0] cluster_op;
    int retry;
    bit retry_pending;
    bit ordered;
    bit upgrade_lost;
    int lost_snoop_key;
    bit lost_snoop_inside;
    bit stale;
    bit orphan;
    int home;
    int index;
    logic [3:0] grant;
    logic [7:0] grant_record;
    int beats_in;
    value_t fill_value;
    bit ack_expected;
    bit wb_go;
    longint wb_go_cycle;
    bit wb_done_seen;
    int wb_beats_out;
    value_t wb_value;
    longint sent_cycle;
    bit return_expected;
    int return_beats;
    bit wr_done_expected;
    bit nodata_home_expected;
    longint stale_cycle;
    int fill_src;
    bit [1:0] beat_mask;
    bit [1:0] delivered;
    bit early_beat;
    bit return_optional;
    bit nodata_in;
    bit nodata_pass_expected;
  } local_entry_t;

  // Cluster request waiting for its visible effect
  typedef struct {
    creq_t request;
    longint cycle;
    value_t value;
    bit resolved;
    bit immediate_done;
    longint resolved_cycle;
    int order;
  } cluster_request_t;

  // Data beats the stop under test must send
  typedef struct {
    int dest;
    int tag;
    bit write;
    line_t line;
    int kind;
    bit [1:0] seen;
    value_t value;
    bit check_golden;
    longint created;
  } data_expect_t;

  localparam int DATA_SUPPLY = 1;
  localparam int DATA_MEMORY = 2;
  localparam int DATA_WRITEBACK = 3;
  localparam int DATA_RETURN = 4;

endpackage
