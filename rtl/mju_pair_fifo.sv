// ============================================================================
// mju_pair_fifo.sv : pair FIFO in two single-port macros
// ============================================================================

module mju_pair_fifo
  import mju_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        port_close,
  input  logic        test_mode,

  input  logic        push_valid,
  input  logic [63:0] push_data,
  input  logic        push_end,
  output logic        credit_return,
  output logic        end_credit_return,

  output logic [63:0] pair_tdata,
  output logic [7:0]  pair_tkeep,
  output logic        pair_tvalid,
  output logic        pair_tlast,
  input  logic        pair_tready,

  output logic        pair_event,
  output logic        stall_event
);

  // Pair n of the stream lives in bank n[0], so each macro is a 256-pair ring
  // of its own and a lone pair never wastes the other half of a word. The
  // emitter never holds more than PAIR_CAPACITY pairs in flight, which the
  // macros alone can take, so no register stage needs back-pressure.
  //
  // Six read queue entries cover the four cycles from a read decision to its
  // data, so the macros deliver one pair a cycle while writes take every other
  // cycle.
  localparam int READ_QUEUE = 6;
  localparam int SEQUENCE   = 10;
  localparam int END_INDEX  = $clog2(END_CAPACITY);

  // --------------------------------------------------------------------------
  // Input register and end marks
  // --------------------------------------------------------------------------

  logic                in_valid;
  logic [63:0]         in_pair;
  logic [SEQUENCE-1:0] push_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid   <= 1'b0;
      push_count <= '0;
    end else begin
      in_valid   <= push_valid;
      push_count <= push_count + SEQUENCE'(push_valid);
    end
  end

  always_ff @(posedge clk) begin
    in_pair <= push_data;
  end

  // An end mark is the number of pairs pushed before it. Outstanding pairs
  // never exceed PAIR_CAPACITY, so a mark is compared modulo 1,024.
  logic [SEQUENCE-1:0]  end_mark [END_CAPACITY];
  logic [END_INDEX-1:0] end_head;
  logic [END_INDEX-1:0] end_tail;
  logic [END_INDEX:0]   end_count;
  logic [SEQUENCE-1:0]  pop_count;
  logic                 end_ready;
  logic                 take_end;

  always_ff @(posedge clk) begin
    if (push_end) begin
      end_mark[end_tail] <= push_count;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      end_head  <= '0;
      end_tail  <= '0;
      end_count <= '0;
    end else begin
      end_tail  <= end_tail + END_INDEX'(push_end);
      end_head  <= end_head + END_INDEX'(take_end);
      end_count <= end_count + (END_INDEX + 1)'(push_end) - (END_INDEX + 1)'(take_end);
    end
  end

  assign end_ready = (end_count != '0) && (end_mark[end_head] == pop_count);

  // --------------------------------------------------------------------------
  // Macro schedule
  // --------------------------------------------------------------------------

  logic [63:0]         write_queue [2];
  logic                write_head;
  logic [1:0]          write_count;
  logic                write_push;
  logic                write_tail;
  logic [7:0]          write_slot [2];
  logic [7:0]          read_slot [2];
  logic                write_bank;
  logic                read_bank;
  logic [SEQUENCE-1:0] stored;
  logic                last_write;
  logic [3:0]          read_reserved;
  logic [2:0]          fetch_valid;
  logic [2:0]          fetch_two;
  logic [2:0]          fetch_first;
  logic                fetch_idle;
  logic                bypass;
  logic                write_two;
  logic                read_one;
  logic                read_two;
  logic                do_write;
  logic                do_read;
  logic [1:0]          write_select;
  logic [1:0]          read_select;
  logic [1:0]          write_pairs;
  logic [1:0]          read_pairs;

  assign fetch_idle = (fetch_valid == 3'b000);

  // Empty FIFO bypass
  assign bypass = in_valid && (write_count == 2'd0) && (stored == '0) && fetch_idle
               && (read_reserved < 4'(READ_QUEUE));

  assign write_push = in_valid && !bypass;
  assign write_two  = write_count[1];

  // The read queue counts its entries and the reads in flight, so a read is
  // only started when its data is sure to find room.
  assign read_one   = (stored != '0) && (read_reserved <= 4'(READ_QUEUE - 1));
  assign read_two   = (stored > SEQUENCE'(1)) && (read_reserved <= 4'(READ_QUEUE - 2));

  // Reads and writes alternate when both are waiting. A write then comes at
  // least every other cycle and takes two pairs, so two entries are enough
  // for a queue that fills at one pair a cycle.
  assign do_write = (write_count != 2'd0) && (!read_one || !last_write);
  assign do_read  = read_one && !do_write;

  assign write_pairs = do_write ? (write_two ? 2'd2 : 2'd1) : 2'd0;
  assign read_pairs  = do_read ? (read_two ? 2'd2 : 2'd1) : 2'd0;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      write_select[bank] = do_write && ((1'(bank) == write_bank) || write_two);
      read_select[bank]  = do_read && ((1'(bank) == read_bank) || read_two);
    end
  end

  // --------------------------------------------------------------------------
  // Write queue and bank pointers
  // --------------------------------------------------------------------------

  assign write_tail = write_head ^ write_count[0];

  always_ff @(posedge clk) begin
    if (write_push) begin
      write_queue[write_tail] <= in_pair;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_head  <= 1'b0;
      write_count <= 2'd0;
    end else begin
      write_head  <= write_head ^ (write_pairs == 2'd1);
      write_count <= write_count + 2'(write_push) - write_pairs;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_bank <= 1'b0;
      read_bank  <= 1'b0;
      stored     <= '0;
      last_write <= 1'b0;
      for (int bank = 0; bank < 2; bank++) begin
        write_slot[bank] <= '0;
        read_slot[bank]  <= '0;
      end
    end else begin
      write_bank <= write_bank ^ (write_pairs == 2'd1);
      read_bank  <= read_bank ^ (read_pairs == 2'd1);
      stored     <= stored + SEQUENCE'(write_pairs) - SEQUENCE'(read_pairs);
      last_write <= do_write;
      for (int bank = 0; bank < 2; bank++) begin
        write_slot[bank] <= write_slot[bank] + 8'(write_select[bank]);
        read_slot[bank]  <= read_slot[bank] + 8'(read_select[bank]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------

  logic [1:0]  ram_enable;
  logic [1:0]  ram_write;
  logic [7:0]  ram_address [2];
  logic [63:0] ram_write_data [2];
  logic [63:0] ram_read_data [2];

  always_ff @(posedge clk) begin
    if (reset) begin
      ram_enable <= 2'b00;
    end else begin
      ram_enable <= write_select | read_select;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      ram_write[bank]      <= do_write;
      ram_address[bank]    <= do_write ? write_slot[bank] : read_slot[bank];
      ram_write_data[bank] <= write_queue[write_head ^ 1'(bank) ^ write_bank];
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    mju_ram_256x64 u_ram (
      .clk          (clk),
      .test_mode    (test_mode),
      .enable       (ram_enable[bank]),
      .write_enable (ram_write[bank]),
      .address      (ram_address[bank]),
      .write_data   (ram_write_data[bank]),
      .read_data    (ram_read_data[bank])
    );
  end

  // Read stages at the pin registers, the macro output and the capture registers
  logic [63:0] capture_data [2];

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_valid <= 3'b000;
    end else begin
      fetch_valid <= {fetch_valid[1:0], do_read};
    end
  end

  always_ff @(posedge clk) begin
    fetch_two   <= {fetch_two[1:0], read_two};
    fetch_first <= {fetch_first[1:0], read_bank};
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      capture_data[bank] <= ram_read_data[bank];
    end
  end

  // --------------------------------------------------------------------------
  // Read queue
  // --------------------------------------------------------------------------

  logic [63:0] read_queue [READ_QUEUE];
  logic [2:0]  read_head;
  logic [2:0]  read_tail;
  logic [2:0]  read_count;
  logic [2:0]  tail_next;
  logic [2:0]  tail_after;
  logic        queue_first;
  logic        queue_second;
  logic [63:0] first_pair;
  logic [63:0] second_pair;
  logic        take_pair;

  function automatic logic [2:0] queue_step(input logic [2:0] index);
    return (index == 3'(READ_QUEUE - 1)) ? 3'd0 : index + 3'd1;
  endfunction

  assign tail_next    = queue_step(read_tail);
  assign tail_after   = queue_step(tail_next);
  assign queue_first  = fetch_valid[2] || bypass;
  assign queue_second = fetch_valid[2] && fetch_two[2];
  assign first_pair   = fetch_valid[2] ? capture_data[fetch_first[2]] : in_pair;
  assign second_pair  = capture_data[!fetch_first[2]];

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < READ_QUEUE; entry++) begin
      if (queue_first && (read_tail == 3'(entry))) begin
        read_queue[entry] <= first_pair;
      end else if (queue_second && (tail_next == 3'(entry))) begin
        read_queue[entry] <= second_pair;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_head     <= '0;
      read_tail     <= '0;
      read_count    <= '0;
      read_reserved <= '0;
      pop_count     <= '0;
    end else begin
      if (queue_second) begin
        read_tail <= tail_after;
      end else if (queue_first) begin
        read_tail <= tail_next;
      end
      if (take_pair) begin
        read_head <= queue_step(read_head);
      end
      read_count    <= read_count + 3'(queue_first) + 3'(queue_second) - 3'(take_pair);
      read_reserved <= read_reserved + 4'(read_pairs) + 4'(bypass) - 4'(take_pair);
      pop_count     <= pop_count + SEQUENCE'(take_pair);
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  logic        out_valid;
  logic        out_end;
  logic [63:0] out_pair;
  logic        out_load;
  logic        transfer;

  // An end beat goes out once exactly its join's pairs have been loaded. The
  // load ignores port_close because the reset always follows it a cycle later.
  assign transfer  = pair_tvalid && pair_tready;
  assign out_load  = !out_valid || pair_tready;
  assign take_end  = out_load && end_ready;
  assign take_pair = out_load && !end_ready && (read_count != '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_end   <= 1'b0;
    end else if (out_load) begin
      out_valid <= end_ready || (read_count != '0);
      out_end   <= end_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_pair <= end_ready ? 64'd0 : read_queue[read_head];
    end
  end

  // Port events, one cycle after the beat
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_return     <= 1'b0;
      end_credit_return <= 1'b0;
      stall_event       <= 1'b0;
    end else begin
      credit_return     <= transfer && !out_end;
      end_credit_return <= transfer && out_end;
      stall_event       <= pair_tvalid && !pair_tready;
    end
  end

  assign pair_event  = credit_return;
  assign pair_tvalid = out_valid && !port_close;
  assign pair_tdata  = out_pair;
  assign pair_tkeep  = {8{!out_end}};
  assign pair_tlast  = out_end;

endmodule
