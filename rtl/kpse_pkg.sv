// Kolkwitzia-PSE package

package kpse_pkg;

  // evaluator count
  localparam int EVALUATORS = 5;
  localparam int NODE_SETS = 15;
  localparam int EVAL_CYCLES = (NODE_SETS + EVALUATORS - 1) / EVALUATORS;

  // search limits
  localparam int MAX_OUTSTANDING = 20;
  localparam int RECORDS = 256;
  localparam int QUEUE_DEPTH = 128;
  // The deepest node is at depth 5: two QT levels and three multi-type
  // splits, or three QT levels and two.
  localparam int DEEPEST = 5;

  // split codes
  localparam logic [2:0] SPLIT_NONE = 3'd0;
  localparam logic [2:0] SPLIT_QT = 3'd1;
  localparam logic [2:0] SPLIT_BT_H = 3'd2;
  localparam logic [2:0] SPLIT_BT_V = 3'd3;
  localparam logic [2:0] SPLIT_TT_H = 3'd4;
  localparam logic [2:0] SPLIT_TT_V = 3'd5;

  // register image in the main domain
  typedef struct packed {
    logic        hold;
    logic [15:0] lambda;
    logic [15:0] flat_threshold;
    logic [15:0] gain_threshold;
    logic [4:0]  dir_threshold;
    logic [15:0] eval_budget;
  } image_t;

  // CTU descriptor, analysis to scheduler; the bank is number[0]
  typedef struct packed {
    logic [15:0] number;
    logic        error;
    logic [3:0]  valid_w;
    logic [3:0]  valid_h;
    logic [15:0] lambda;
    logic [15:0] flat_threshold;
    logic [15:0] gain_threshold;
    logic [4:0]  dir_threshold;
    logic [15:0] eval_budget;
  } ctu_t;

  // one event a popped candidate, in pop order, and one at the end of a CTU
  typedef struct packed {
    logic        end_ctu;
    logic        parity;
    logic        priced;
    logic        last;
    logic [2:0]  depth;
    logic [2:0]  group;
    logic        error;
    logic [3:0]  valid_w;
    logic [3:0]  valid_h;
    logic [15:0] number;
  } event_t;

  // abandonment of a parent's split, decision unit to scheduler
  typedef struct packed {
    logic        parity;
    logic [2:0]  depth;
    logic [7:0]  index;
    logic [2:0]  group;
  } abandon_t;

endpackage
