// Held-field check of the register bridge, bound into the testbench for make bridge-probe.
module bridge_probe;

  // Each half of the register bridge holds fields that the
  // other half loads after its synchronizer has seen the toggle. Every field is timestamped at each change, and
  // at a capture edge of the loading half every field it loads must be older than the first sampling of the
  // toggle change by the synchronizer's first stage. A capture is an edge 2 or 3 edges after that sampling at
  // which the capture registers take the values the fields held before the edge. Zero-delay simulation shows a
  // field cleared under a capture as a whole cleared value, so the timestamps stand in for the bit spread.
  localparam int REQUEST_FIELDS = 4;         // request_toggle, request_address, request_write, request_wdata
  localparam int RESPONSE_FIELDS = 3;        // acknowledge_toggle, response_rdata, response_error

  bit          bridge_armed;
  longint      clk_high_edges;                // clk edges since rst_n was last seen low

  typedef struct {
    logic [31:0] value [4];
    logic [31:0] previous [4];
    realtime     changed [4];
    logic        stage1;
    bit          open;
    int          edges;
    realtime     sampled;
  } crossing_t;

  crossing_t   request_crossing;
  crossing_t   response_crossing;
  string       request_names [4] = '{"request_toggle", "request_address", "request_write", "request_wdata"};
  string       response_names [4] = '{"acknowledge_toggle", "response_rdata", "response_error", ""};

  function automatic void crossing_fields(ref crossing_t crossing, input int count, input logic [31:0] now [4], input realtime at);
    for (int f = 0; f < count; f++)
      if (now[f] !== crossing.value[f]) begin
        crossing.previous[f] = crossing.value[f];
        crossing.value[f] = now[f];
        crossing.changed[f] = at;
      end
  endfunction

  function automatic logic [31:0] value_before(const ref crossing_t crossing, input int f, input realtime at);
    return crossing.changed[f] == at ? crossing.previous[f] : crossing.value[f];
  endfunction

  // Returns a message when a capture at this loading edge takes a field that changed after the sampling
  function automatic string crossing_edge(ref crossing_t crossing, input int count, input string names [4],
                                          input logic stage1, input logic [31:0] capture [4], input realtime at,
                                          input bit can_load);
    string message;
    logic [31:0] toggle;
    message = "";
    toggle = value_before(crossing, 0, at);
    if (crossing.open) begin
      bit captured;
      crossing.edges++;
      captured = can_load && crossing.edges >= 2;
      for (int f = 1; f < count; f++)
        if (capture[f] !== value_before(crossing, f, at))
          captured = 0;
      if (captured) begin
        for (int f = 0; f < count; f++)
          if (crossing.changed[f] >= crossing.sampled) begin
            if (message != "")
              message = {message, ", "};
            message = {message, $sformatf("%s at %0.3f ns", names[f], crossing.changed[f])};
          end
        if (message != "")
          message = $sformatf("bridge held fields changed after the loading half first sampled the toggle at %0.3f ns and captured at %0.3f ns: %s",
                              crossing.sampled, at, message);
        crossing.open = 0;
      end
      else if (crossing.edges >= 3)
        crossing.open = 0;
    end
    if (!crossing.open && can_load && stage1 !== crossing.stage1 && stage1 === toggle[0]) begin
      crossing.open = 1;
      crossing.edges = 0;
      crossing.sampled = at;
    end
    crossing.stage1 = stage1;
    return message;
  endfunction

  task automatic bridge_fields(realtime at);
    logic [31:0] request_now [4];
    logic [31:0] response_now [4];
    request_now = '{32'(tile_cache_tb.dut.u_ahb_bridge.u_ahb_slave.request_toggle), 32'(tile_cache_tb.dut.u_ahb_bridge.u_ahb_slave.request_address),
                    32'(tile_cache_tb.dut.u_ahb_bridge.u_ahb_slave.request_write), tile_cache_tb.dut.u_ahb_bridge.u_ahb_slave.request_wdata};
    response_now = '{32'(tile_cache_tb.dut.u_ahb_bridge.u_bridge_target.acknowledge_toggle), tile_cache_tb.dut.u_ahb_bridge.u_bridge_target.response_rdata,
                     32'(tile_cache_tb.dut.u_ahb_bridge.u_bridge_target.response_error), 32'd0};
    crossing_fields(request_crossing, REQUEST_FIELDS, request_now, at);
    crossing_fields(response_crossing, RESPONSE_FIELDS, response_now, at);
  endtask

  // The clk half is in reset from the first clk edge with rst_n low until two edges after its rise.
  always @(posedge tile_cache_tb.clk) begin
    realtime at;
    string message;
    logic [31:0] command [4];
    at = $realtime;
    clk_high_edges = tile_cache_tb.rst_n ? clk_high_edges + 1 : 0;
    #(0.001);
    bridge_fields(at);
    command = '{32'd0, 32'(tile_cache_tb.dut.u_ahb_bridge.u_bridge_target.reg_addr), 32'(tile_cache_tb.dut.u_ahb_bridge.u_bridge_target.reg_write),
                tile_cache_tb.dut.u_ahb_bridge.u_bridge_target.reg_wdata};
    message = crossing_edge(request_crossing, REQUEST_FIELDS, request_names,
                            tile_cache_tb.dut.u_ahb_bridge.u_bridge_target.u_request_sync.stage1, command, at, clk_high_edges > 2);
    if (bridge_armed && message != "")
      tile_cache_tb.fail(message);
  end

  always @(posedge tile_cache_tb.hclk) begin
    realtime at;
    string message;
    logic [31:0] answer [4];
    at = $realtime;
    #(0.001);
    bridge_fields(at);
    answer = '{32'd0, tile_cache_tb.dut.u_ahb_bridge.u_ahb_slave.hrdata_q, 32'(tile_cache_tb.dut.u_ahb_bridge.u_ahb_slave.answer_error), 32'd0};
    message = crossing_edge(response_crossing, RESPONSE_FIELDS, response_names,
                            tile_cache_tb.dut.u_ahb_bridge.u_ahb_slave.u_acknowledge_sync.stage1, answer, at, 1'b1);
    if (bridge_armed && message != "")
      tile_cache_tb.fail(message);
  end

  always @(posedge tile_cache_tb.rst_n)
    if (tile_cache_tb.checks_armed)
      bridge_armed = 1;

endmodule

bind tile_cache_tb bridge_probe u_bridge_probe ();
