// ============================================================================
// khme_flash_if.sv
// Flash port, page packer and hot-line fetch
// ============================================================================

module khme_flash_if (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  output logic         flash_rd_valid,
  input  logic         flash_rd_ready,
  output logic [39:0]  flash_rd_line,
  output logic [4:0]   flash_rd_tag,
  input  logic         flash_rdata_valid,
  input  logic [4:0]   flash_rdata_tag,
  input  logic [127:0] flash_rdata,
  output logic         flash_prog_valid,
  input  logic         flash_prog_ready,
  output logic [33:0]  flash_prog_page,
  output logic [6:0]   flash_prog_lines,
  output logic         flash_wdata_valid,
  input  logic         flash_wdata_ready,
  output logic [127:0] flash_wdata,
  output logic         flash_wdata_last,

  input  logic         page_valid,
  output logic         page_ready,
  input  logic         page_buf,
  input  logic [33:0]  page_number,
  input  logic [6:0]   page_lines,
  output logic         page_sent_valid,
  output logic         page_sent_buf,
  output logic         page_streaming,

  input  logic         media_up,

  input  logic         copy_valid,
  output logic         copy_ready,
  input  logic [3:0]   copy_line,
  input  logic         copy_buf,
  input  logic [5:0]   copy_index,
  output logic         copy_done,
  output logic         out_rd_en,
  output logic [5:0]   out_rd_addr,
  input  logic [127:0] out_rd_data,

  input  logic         fetch_valid,
  output logic         fetch_ready,
  input  logic [39:0]  fetch_line,
  input  logic [4:0]   fetch_tag,
  input  logic [3:0]   fill_line,
  input  logic [4:0]   fill_tag,
  output logic         in_wr_en,
  output logic [5:0]   in_wr_addr,
  output logic [127:0] in_wr_data,
  output logic         fill_done
);

  // ---------------------------------------------------------------------------
  // Flash read data registers
  // ---------------------------------------------------------------------------

  logic         rdata_valid_q;
  logic [4:0]   rdata_tag_q;
  logic [127:0] rdata_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rdata_valid_q <= 1'b0;
      rdata_tag_q   <= '0;
      rdata_q       <= '0;
    end else begin
      rdata_valid_q <= flash_rdata_valid;
      rdata_tag_q   <= flash_rdata_tag;
      rdata_q       <= flash_rdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Hot fetch: read command
  // ---------------------------------------------------------------------------

  logic         rd_valid_q;
  logic [39:0]  rd_line_q;
  logic [4:0]   rd_tag_q;
  logic [5:0]   outstanding_q;
  logic         read_room;
  logic         fetch_take;

  // Discarded reads are counted with the kept ones, and each DRAM reset can
  // add up to 16 of them, so a read waits while the count is full.
  assign read_room   = outstanding_q != 6'd63;
  assign fetch_ready = !rd_valid_q & read_room;
  assign fetch_take  = fetch_valid & !rd_valid_q & read_room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid_q <= 1'b0;
      rd_line_q  <= '0;
      rd_tag_q   <= '0;
    end else if (fetch_take) begin
      rd_valid_q <= 1'b1;
      rd_line_q  <= fetch_line;
      rd_tag_q   <= fetch_tag;
    end else if (flash_rd_ready) begin
      rd_valid_q <= 1'b0;
    end
  end

  assign flash_rd_valid = rd_valid_q;
  assign flash_rd_line  = rd_line_q;
  assign flash_rd_tag   = rd_tag_q;

  // ---------------------------------------------------------------------------
  // Hot fetch: returned beats into inbound staging
  // ---------------------------------------------------------------------------

  // Reads come back in request order. Reads still out when the link drops are
  // counted as discards, so their beats never land in a line allocated after
  // the link is back. A beat of a kept read must carry the tag of the line it
  // fills; any other beat is stray and dropped. The tag is not checked while
  // the link is down, because the fill pointer is already cleared then.
  logic [5:0]   discard_q;
  logic [1:0]   fetch_beat_q;
  logic         up_seen_q;
  logic         beat_owned;
  logic         beat_kept;
  logic         read_end;
  logic [5:0]   outstanding_next;
  logic [5:0]   discard_next;

  assign beat_owned = rdata_valid_q & (outstanding_q != 6'd0) &
                      ((discard_q != 6'd0) | !media_up | (rdata_tag_q == fill_tag));
  assign beat_kept  = beat_owned & (discard_q == 6'd0) & media_up;
  assign read_end   = beat_owned & (fetch_beat_q == 2'd3);

  always_comb begin
    outstanding_next = outstanding_q + {5'd0, fetch_take} - {5'd0, read_end};
    discard_next     = discard_q;
    if (up_seen_q && !media_up) begin
      discard_next = outstanding_next;
    end else if (read_end && discard_q != 6'd0) begin
      discard_next = discard_q - 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding_q <= '0;
      discard_q     <= '0;
      fetch_beat_q  <= '0;
      up_seen_q     <= 1'b0;
    end else begin
      outstanding_q <= outstanding_next;
      discard_q     <= discard_next;
      up_seen_q     <= media_up;
      if (beat_owned) begin
        fetch_beat_q <= fetch_beat_q + 2'd1;
      end
    end
  end

  assign in_wr_en   = beat_kept;
  assign in_wr_addr = {fill_line, fetch_beat_q};
  assign in_wr_data = rdata_q;
  assign fill_done  = beat_kept & (fetch_beat_q == 2'd3);

  // ---------------------------------------------------------------------------
  // Victim copy: outbound staging line into the page buffer
  // ---------------------------------------------------------------------------

  logic         copy_busy_q;
  logic [3:0]   copy_line_q;
  logic         copy_buf_q;
  logic [5:0]   copy_index_q;
  logic [1:0]   copy_beat_q;
  logic         copy_read_q;
  logic [7:0]   copy_read_addr_q;
  logic         copy_read_buf_q;
  logic         copy_read_last_q;
  logic         copy_write_q;
  logic [7:0]   copy_write_addr_q;
  logic         copy_write_buf_q;
  logic         copy_write_last_q;
  logic [127:0] copy_data_q;
  logic         copy_done_q;
  logic         stream_busy_q;
  logic         stream_buf_q;
  logic         copy_take;
  logic         page_take;

  // A copy waits while its buffer is being streamed, or is about to be.
  assign copy_ready = media_up & !copy_busy_q & !(stream_busy_q & (stream_buf_q == copy_buf)) &
                      !(page_take & (page_buf == copy_buf));
  assign copy_take  = copy_valid & copy_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_busy_q  <= 1'b0;
      copy_line_q  <= '0;
      copy_buf_q   <= 1'b0;
      copy_index_q <= '0;
      copy_beat_q  <= '0;
    end else if (!media_up) begin
      copy_busy_q <= 1'b0;
    end else if (copy_take) begin
      copy_busy_q  <= 1'b1;
      copy_line_q  <= copy_line;
      copy_buf_q   <= copy_buf;
      copy_index_q <= copy_index;
      copy_beat_q  <= '0;
    end else if (copy_busy_q) begin
      copy_beat_q <= copy_beat_q + 2'd1;
      if (copy_beat_q == 2'd3) begin
        copy_busy_q <= 1'b0;
      end
    end
  end

  assign out_rd_en   = copy_busy_q & media_up;
  assign out_rd_addr = {copy_line_q, copy_beat_q};

  // read data is registered before it crosses to the page buffers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_read_q       <= 1'b0;
      copy_read_addr_q  <= '0;
      copy_read_buf_q   <= 1'b0;
      copy_read_last_q  <= 1'b0;
      copy_write_q      <= 1'b0;
      copy_write_addr_q <= '0;
      copy_write_buf_q  <= 1'b0;
      copy_write_last_q <= 1'b0;
      copy_done_q       <= 1'b0;
    end else begin
      copy_read_q       <= out_rd_en;
      copy_read_addr_q  <= {copy_index_q, copy_beat_q};
      copy_read_buf_q   <= copy_buf_q;
      copy_read_last_q  <= copy_beat_q == 2'd3;
      copy_write_q      <= copy_read_q & media_up;
      copy_write_addr_q <= copy_read_addr_q;
      copy_write_buf_q  <= copy_read_buf_q;
      copy_write_last_q <= copy_read_last_q;
      copy_done_q       <= copy_write_q & copy_write_last_q & media_up;
    end
  end

  always_ff @(posedge clk) begin
    if (copy_read_q) begin
      copy_data_q <= out_rd_data;
    end
  end

  assign copy_done = copy_done_q;

  // ---------------------------------------------------------------------------
  // Page program: command
  // ---------------------------------------------------------------------------

  logic         prog_valid_q;
  logic [33:0]  prog_page_q;
  logic [6:0]   prog_lines_q;
  logic [8:0]   stream_end_q;
  logic [8:0]   stream_addr_q;
  logic         copy_on_buf0;
  logic         copy_on_buf1;
  logic         copy_on_page;

  assign copy_on_buf0 = (copy_busy_q & !copy_buf_q) | (copy_read_q & !copy_read_buf_q) |
                        (copy_write_q & !copy_write_buf_q);
  assign copy_on_buf1 = (copy_busy_q & copy_buf_q) | (copy_read_q & copy_read_buf_q) |
                        (copy_write_q & copy_write_buf_q);
  assign copy_on_page = page_buf ? copy_on_buf1 : copy_on_buf0;

  // A page starts only when no copy is writing its buffer.
  assign page_ready = !stream_busy_q & !copy_on_page;
  assign page_take  = page_valid & page_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prog_valid_q <= 1'b0;
      prog_page_q  <= '0;
      prog_lines_q <= '0;
    end else if (page_take) begin
      prog_valid_q <= 1'b1;
      prog_page_q  <= page_number;
      prog_lines_q <= page_lines;
    end else if (flash_prog_ready) begin
      prog_valid_q <= 1'b0;
    end
  end

  assign flash_prog_valid = prog_valid_q;
  assign flash_prog_page  = prog_page_q;
  assign flash_prog_lines = prog_lines_q;

  // ---------------------------------------------------------------------------
  // Page program: beat stream
  // ---------------------------------------------------------------------------

  logic [1:0]   stream_credit_q;
  logic         stream_push_q;
  logic         stream_push_last_q;
  logic         stream_read;
  logic         stream_last;
  logic         beat_taken;
  logic         page_sent_q;
  logic         page_sent_buf_q;
  logic [127:0] stream_data;
  logic [127:0] page_rdata0;
  logic [127:0] page_rdata1;

  // Beats are read only once the command has been taken, and only with a free
  // place in the output buffer (credit of two beats read and not yet taken).
  assign stream_read = stream_busy_q & !prog_valid_q & (stream_addr_q != stream_end_q) &
                       (stream_credit_q != 2'd2);
  assign stream_last = stream_addr_q == (stream_end_q - 9'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_busy_q      <= 1'b0;
      stream_buf_q       <= 1'b0;
      stream_end_q       <= '0;
      stream_addr_q      <= '0;
      stream_credit_q    <= '0;
      stream_push_q      <= 1'b0;
      stream_push_last_q <= 1'b0;
      page_sent_q        <= 1'b0;
      page_sent_buf_q    <= 1'b0;
    end else begin
      stream_push_q      <= stream_read;
      stream_push_last_q <= stream_read & stream_last;
      stream_credit_q    <= stream_credit_q + {1'b0, stream_read} - {1'b0, beat_taken};
      page_sent_q        <= beat_taken & flash_wdata_last;
      page_sent_buf_q    <= stream_buf_q;
      if (page_take) begin
        stream_busy_q <= 1'b1;
        stream_buf_q  <= page_buf;
        stream_end_q  <= {page_lines, 2'b00};
        stream_addr_q <= '0;
      end else begin
        if (stream_read) begin
          stream_addr_q <= stream_addr_q + 9'd1;
        end
        if (beat_taken && flash_wdata_last) begin
          stream_busy_q <= 1'b0;
        end
      end
    end
  end

  assign stream_data = stream_buf_q ? page_rdata1 : page_rdata0;

  khme_beat_buffer #(
    .WIDTH (129)
  ) u_wdata (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (stream_push_q),
    .push_data  ({stream_push_last_q, stream_data}),
    .out_valid  (flash_wdata_valid),
    .out_data   ({flash_wdata_last, flash_wdata}),
    .out_ready  (flash_wdata_ready),
    .out_accept (beat_taken)
  );

  assign page_sent_valid = page_sent_q;
  assign page_sent_buf   = page_sent_buf_q;
  assign page_streaming  = stream_busy_q;

  // ---------------------------------------------------------------------------
  // Page buffers
  // ---------------------------------------------------------------------------

  logic         page_write0;
  logic         page_write1;
  logic         page_read0;
  logic         page_read1;

  assign page_write0 = copy_write_q & !copy_write_buf_q;
  assign page_write1 = copy_write_q & copy_write_buf_q;
  assign page_read0  = stream_read & !stream_buf_q;
  assign page_read1  = stream_read & stream_buf_q;

  khme_page_ram u_page_ram0 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .ce      (page_write0 | page_read0),
    .we      (page_write0),
    .addr    (page_write0 ? copy_write_addr_q : stream_addr_q[7:0]),
    .wdata   (copy_data_q),
    .rdata   (page_rdata0)
  );

  khme_page_ram u_page_ram1 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .ce      (page_write1 | page_read1),
    .we      (page_write1),
    .addr    (page_write1 ? copy_write_addr_q : stream_addr_q[7:0]),
    .wdata   (copy_data_q),
    .rdata   (page_rdata1)
  );

endmodule
