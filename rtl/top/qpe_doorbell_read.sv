// Doorbell FIFO read side and post steering, on core_clk.
module qpe_doorbell_read (
  input  logic            clk,
  input  logic            core_rst_n,
  input  logic            db_rst_n,     // doorbell reset in core_clk
  input  logic            scan_en,

  input  logic            clear_done,
  input  logic [7:0]      write_gray_sync,
  output logic [7:0]      read_gray,

  output logic            read_enable,
  output logic [6:0]      read_addr,
  input  logic [106:0]    read_data,

  input  logic [3:0]      slice_post_ready,
  output logic [3:0]      slice_post_valid,
  output logic [104:0]    slice_post_data
);

  localparam int SKID = 3;
  localparam int WIDTH = 107;  // slice index and slice post word

  // WRITE POINTER

  logic [7:0] write_bin;

  qpe_gray_to_binary #(.WIDTH(8)) u_write_bin (
    .gray   (write_gray_sync),
    .binary (write_bin)
  );

  // FETCH

  // fetch_ptr runs ahead of commit_ptr by the posts read out but not yet in a
  // slice. A core reset returns it to commit_ptr, so those posts are read again.
  logic [7:0] fetch_ptr;
  logic [7:0] commit_ptr;
  logic       running;
  logic       empty;
  logic       returning;
  logic [1:0] skid_count;

  assign running     = core_rst_n & db_rst_n & clear_done;
  assign empty       = write_bin == fetch_ptr;
  assign read_enable = running && !empty && ({1'b0, skid_count} + {2'd0, returning}) < 3'(SKID);
  assign read_addr   = fetch_ptr[6:0];

  always_ff @(posedge clk) begin
    if (!db_rst_n) begin
      fetch_ptr <= '0;
    end else if (!core_rst_n) begin
      fetch_ptr <= commit_ptr;
    end else begin
      fetch_ptr <= fetch_ptr + {7'd0, read_enable};
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n || !db_rst_n) begin
      returning <= 1'b0;
    end else begin
      returning <= read_enable;
    end
  end

  // SKID ENTRIES

  logic [SKID-1:0]            skid_valid;
  logic [SKID-1:0][WIDTH-1:0] skid_entry;
  logic [SKID-1:0]            kept;
  logic [SKID-1:0]            load;
  logic [WIDTH-1:0]           fetched;
  logic [1:0]                 head_slice;
  logic                       pop;

  assign fetched    = {read_data[65:64], read_data[106:66], read_data[63:0]};
  assign head_slice = skid_entry[0][106:105];
  assign pop        = skid_valid[0] & slice_post_ready[head_slice] & core_rst_n & db_rst_n;
  assign kept       = pop ? (skid_valid >> 1) : skid_valid;

  always_comb begin
    skid_count = '0;
    for (int i = 0; i < SKID; i++) begin
      skid_count = skid_count + {1'b0, skid_valid[i]};
      load[i] = returning && !kept[i] && (i == 0 || kept[i-1]);
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n || !db_rst_n) begin
      skid_valid <= '0;
    end else begin
      skid_valid <= kept | load;
    end
  end

  for (genvar i = 0; i < SKID; i++) begin : g_skid
    logic             entry_clk;
    logic             shift;
    logic [WIDTH-1:0] above;
    logic [WIDTH-1:0] data;

    if (i == SKID - 1) begin : g_last
      assign shift = 1'b0;
      assign above = '0;
    end else begin : g_inner
      assign shift = pop & skid_valid[i+1];
      assign above = skid_entry[i+1];
    end

    qpe_clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (load[i] | shift),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= load[i] ? fetched : above;
    end

    assign skid_entry[i] = data;
  end

  // POST STEERING

  // The head waits for its own slice, so later posts to other slices wait behind it.
  logic post_clk;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      slice_post_valid <= '0;
    end else begin
      for (int slice = 0; slice < 4; slice++) begin
        slice_post_valid[slice] <= pop && head_slice == 2'(slice);
      end
    end
  end

  qpe_clock_gate u_post_gate (
    .clk     (clk),
    .enable  (pop),
    .scan_en (scan_en),
    .gclk    (post_clk)
  );

  always_ff @(posedge post_clk) begin
    slice_post_data <= skid_entry[0][104:0];
  end

  // COMMIT

  // A post leaves the FIFO when its slice takes it. A slice entering reset in
  // that cycle drops it, so it is not committed and is read again.
  logic       commit;
  logic [7:0] commit_next;

  assign commit      = (|slice_post_valid) & core_rst_n;
  assign commit_next = commit_ptr + {7'd0, commit};

  always_ff @(posedge clk) begin
    if (!db_rst_n) begin
      commit_ptr <= '0;
      read_gray  <= '0;
    end else begin
      commit_ptr <= commit_next;
      read_gray  <= commit_next ^ (commit_next >> 1);
    end
  end

  // ASSERTIONS

  // The Gray register must match the count it encodes, which steps by at most one, so it
  // changes one bit at a time. The check starts one edge late because simulation may begin
  // from random state before the reset synchronizer has acted.
  a_read_gray: assert property (@(posedge clk) disable iff (!db_rst_n)
    1'b1 ##1 read_gray == (commit_ptr ^ (commit_ptr >> 1)))
    else $error("read pointer Gray code does not match its count");

  a_no_underflow: assert property (@(posedge clk) disable iff (!db_rst_n || !core_rst_n)
    8'(write_bin - fetch_ptr) <= 8'd128)
    else $error("doorbell FIFO read past the write pointer");

  a_fetch_ahead: assert property (@(posedge clk) disable iff (!db_rst_n || !core_rst_n)
    8'(fetch_ptr - commit_ptr) <= 8'(SKID + 2))
    else $error("fetch pointer too far ahead of the commit pointer");

  a_skid_overflow: assert property (@(posedge clk) disable iff (!db_rst_n || !core_rst_n)
    !returning || !kept[SKID-1])
    else $error("doorbell skid overflow");

  for (genvar slice = 0; slice < 4; slice++) begin : g_check
    a_post_ready: assert property (@(posedge clk) disable iff (!core_rst_n)
      !slice_post_valid[slice] || $past(slice_post_ready[slice]))
      else $error("post sent to slice %0d while not ready", slice);
  end

endmodule
