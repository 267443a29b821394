// Datapath latencies

package enid_pkg;

  // cycles from an input's cycle to its result's cycle
  localparam int ROT_LATENCY = 5;
  localparam int MAC_LATENCY = 5;
  localparam int HISTORY_LATENCY = 4;

endpackage
