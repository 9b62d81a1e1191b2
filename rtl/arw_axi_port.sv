module arw_axi_port (
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        core_rst_n,
  input  logic        core_down,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // requests to the core side
  output logic        port_rst_n,
  output logic        request_toggle,
  output logic        request_write,
  output logic [11:0] request_addr,
  output logic [31:0] request_wdata,
  input  logic        response_toggle,
  input  logic        response_error,
  input  logic [31:0] response_data,
  output logic        busy
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum logic [1:0] {
    COLLECT,
    WAIT,
    RESPOND
  } phase_t;

  // port registers
  logic        rst_q;
  logic        awvalid_q;
  logic [11:0] awaddr_q;
  logic        wvalid_q;
  logic [31:0] wdata_q;
  logic [3:0]  wstrb_q;
  logic        arvalid_q;
  logic [11:0] araddr_q;

  always_ff @(posedge axi_clk) begin
    rst_q <= axi_rst_n;
    awvalid_q <= s_axi_awvalid;
    awaddr_q <= s_axi_awaddr;
    wvalid_q <= s_axi_wvalid;
    wdata_q <= s_axi_wdata;
    wstrb_q <= s_axi_wstrb;
    arvalid_q <= s_axi_arvalid;
    araddr_q <= s_axi_araddr;
  end

  assign port_rst_n = rst_q;

  // handshakes seen one edge late
  logic aw_window;
  logic w_window;
  logic ar_window;
  logic aw_fire;
  logic w_fire;
  logic ar_fire;

  always_ff @(posedge axi_clk) begin
    aw_window <= s_axi_awready;
    w_window <= s_axi_wready;
    ar_window <= s_axi_arready;
  end

  assign aw_fire = awvalid_q && aw_window;
  assign w_fire = wvalid_q && w_window;
  assign ar_fire = arvalid_q && ar_window;

  // held address and data
  logic        aw_full;
  logic        w_full;
  logic        ar_full;
  logic [11:0] aw_addr;
  logic [31:0] w_data;
  logic        w_strobe_full;
  logic [11:0] ar_addr;

  always_ff @(posedge axi_clk) begin
    if (aw_fire) begin
      aw_addr <= awaddr_q;
    end
    if (w_fire) begin
      w_data <= wdata_q;
      w_strobe_full <= &wstrb_q;
    end
    if (ar_fire) begin
      ar_addr <= araddr_q;
    end
  end

  // issue to the core side
  phase_t write_phase;
  phase_t read_phase;
  logic   write_doomed;
  logic   core_stop;
  logic   accept_open;
  logic   response_seen;
  logic   response_new;
  logic   write_collected;
  logic   write_refused;
  logic   write_issue;
  logic   read_collected;
  logic   read_issue;
  logic   write_answer;
  logic   read_answer;

  assign core_stop = !core_rst_n || core_down;
  assign accept_open = rst_q && !core_stop;
  assign response_new = response_toggle != response_seen;

  assign write_collected = write_phase == COLLECT && aw_full && w_full;
  assign write_refused = write_doomed || core_stop || !w_strobe_full;
  assign write_issue = write_collected && !write_refused && read_phase != WAIT;
  assign read_collected = read_phase == COLLECT && ar_full;
  assign read_issue = read_collected && !core_stop && write_phase != WAIT && !write_issue;

  assign write_answer = (write_collected && write_refused) || (write_phase == WAIT && (core_stop || response_new));
  assign read_answer = (read_collected && core_stop) || (read_phase == WAIT && (core_stop || response_new));

  // the core side clears its toggles while it is in reset, so these follow
  always_ff @(posedge axi_clk) begin
    if (!rst_q || core_stop) begin
      request_toggle <= 1'b0;
      response_seen <= 1'b0;
    end else begin
      response_seen <= response_toggle;
      if (write_issue || read_issue) begin
        request_toggle <= !request_toggle;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!rst_q) begin
      request_write <= 1'b0;
    end else if (write_issue || read_issue) begin
      request_write <= write_issue;
    end
  end

  // a request in flight wakes the core side, and so does a reset so that its toggles clear
  assign busy = !rst_q || write_phase == WAIT || read_phase == WAIT;

  assign request_addr = request_write ? aw_addr : ar_addr;
  assign request_wdata = w_data;

  // write channel
  always_ff @(posedge axi_clk) begin
    if (!rst_q) begin
      write_phase <= COLLECT;
      aw_full <= 1'b0;
      w_full <= 1'b0;
      write_doomed <= 1'b0;
    end else begin
      case (write_phase)
        COLLECT: begin
          if (aw_fire) begin
            aw_full <= 1'b1;
          end
          if (w_fire) begin
            w_full <= 1'b1;
          end
          // a write with one half taken before the core stopped is refused
          // even when the other half arrives after the core is back
          if (core_stop && (aw_full || w_full || aw_fire || w_fire)) begin
            write_doomed <= 1'b1;
          end
          if (write_answer) begin
            write_phase <= RESPOND;
          end else if (write_issue) begin
            write_phase <= WAIT;
          end
        end
        WAIT: begin
          if (write_answer) begin
            write_phase <= RESPOND;
          end
        end
        default: begin
          if (!s_axi_bvalid) begin
            write_phase <= COLLECT;
            aw_full <= 1'b0;
            w_full <= 1'b0;
            write_doomed <= 1'b0;
          end
        end
      endcase
    end
  end

  // read channel
  always_ff @(posedge axi_clk) begin
    if (!rst_q) begin
      read_phase <= COLLECT;
      ar_full <= 1'b0;
    end else begin
      case (read_phase)
        COLLECT: begin
          if (ar_fire) begin
            ar_full <= 1'b1;
          end
          if (read_answer) begin
            read_phase <= RESPOND;
          end else if (read_issue) begin
            read_phase <= WAIT;
          end
        end
        WAIT: begin
          if (read_answer) begin
            read_phase <= RESPOND;
          end
        end
        default: begin
          if (!s_axi_rvalid) begin
            read_phase <= COLLECT;
            ar_full <= 1'b0;
          end
        end
      endcase
    end
  end

  // a ready is raised for one cycle only, because the handshake is seen one
  // edge late at the port register
  always_ff @(posedge axi_clk) begin
    s_axi_awready <= axi_rst_n && accept_open && awvalid_q && !s_axi_awready && !aw_fire && !aw_full;
    s_axi_wready <= axi_rst_n && accept_open && wvalid_q && !s_axi_wready && !w_fire && !w_full;
    s_axi_arready <= axi_rst_n && accept_open && arvalid_q && !s_axi_arready && !ar_fire && !ar_full;
  end

  // valid takes bready and rready from the pins to drop at the handshake edge,
  // and the raw reset to be low from the first reset edge
  always_ff @(posedge axi_clk) begin
    s_axi_bvalid <= axi_rst_n && rst_q && ((s_axi_bvalid && !s_axi_bready) || write_answer);
    s_axi_rvalid <= axi_rst_n && rst_q && ((s_axi_rvalid && !s_axi_rready) || read_answer);
  end

  always_ff @(posedge axi_clk) begin
    if (!rst_q) begin
      s_axi_bresp <= RESP_OKAY;
    end else if (write_answer) begin
      s_axi_bresp <= (core_stop || write_refused || response_error) ? RESP_SLVERR : RESP_OKAY;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!rst_q) begin
      s_axi_rresp <= RESP_OKAY;
      s_axi_rdata <= '0;
    end else if (read_answer) begin
      s_axi_rresp <= (core_stop || response_error) ? RESP_SLVERR : RESP_OKAY;
      s_axi_rdata <= core_stop ? '0 : response_data;
    end
  end

endmodule
