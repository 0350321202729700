// Reference model of the replication tree, with the cell format and its CRC
package mrt_model_pkg;

  localparam int GROUPS = 16;
  localparam int INGRESS_CELLS = 32;
  localparam int EGRESS_FLITS = 32;

  typedef logic [3:0][127:0] cell_t;

  // Register map
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_ERROR = 8'h02;
  localparam logic [7:0] ADDR_CELLS_ACCEPTED = 8'h03;
  localparam logic [7:0] ADDR_CELLS_DROPPED = 8'h04;
  localparam logic [7:0] ADDR_CELLS_SENT = 8'h10;
  localparam logic [7:0] ADDR_CRC_ERRORS = 8'h20;
  localparam logic [31:0] ID_VALUE = 32'h4D52_5401;
  localparam logic [31:0] CTRL_RESET = 32'h0000_0001;

  // Cell bytes and CRC
  function automatic logic [7:0] cell_byte(cell_t data, int index);
    return data[index / 16][127 - 8 * (index % 16) -: 8];
  endfunction

  function automatic logic [31:0] crc32_byte(logic [31:0] crc, logic [7:0] data);
    crc = crc ^ {24'b0, data};
    for (int i = 0; i < 8; i++) begin
      crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return crc;
  endfunction

  function automatic logic [31:0] cell_crc(cell_t data);
    logic [31:0] crc = 32'hFFFF_FFFF;
    for (int index = 0; index < 60; index++) begin
      crc = crc32_byte(crc, cell_byte(data, index));
    end
    return ~crc;
  endfunction

  function automatic logic [31:0] text_crc(string text);
    logic [31:0] crc = 32'hFFFF_FFFF;
    for (int index = 0; index < text.len(); index++) begin
      crc = crc32_byte(crc, text[index]);
    end
    return ~crc;
  endfunction

  function automatic logic [15:0] cell_bitmap(cell_t data);
    return data[0][15:0];
  endfunction

  function automatic bit cell_crc_bad(cell_t data);
    return data[3][31:0] != cell_crc(data);
  endfunction

  // Copy that leaves egress group g
  function automatic cell_t egress_copy(cell_t data, int group);
    cell_t copy = data;
    copy[0][19:16] = group[3:0];
    copy[3][31:0] = data[3][31:0] ^ cell_crc(copy) ^ cell_crc(data);
    return copy;
  endfunction

  // Pseudo-random source, the same in every simulator
  class random_source;
    local logic [63:0] state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 ^ 64'h2545_F491_4F6C_DD1D;
      if (state == 0) begin
        state = 1;
      end
    endfunction

    function logic [31:0] next();
      logic [63:0] product;
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    function int unsigned below(int unsigned limit);
      return next() % limit;
    endfunction

    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction

    function logic [127:0] flit();
      return {next(), next(), next(), next()};
    endfunction

    // Cell with a good CRC, or with one bit flipped outside the bitmap
    function cell_t new_cell(logic [15:0] bitmap, bit corrupt);
      cell_t result;
      int position;
      for (int f = 0; f < 4; f++) begin
        result[f] = flit();
      end
      result[0][15:0] = bitmap;
      result[3][31:0] = cell_crc(result);
      if (corrupt) begin
        position = 16 + below(512 - 16);
        result[position / 128][position % 128] = ~result[position / 128][position % 128];
      end
      return result;
    endfunction

    function logic [15:0] multicast_bitmap();
      case (below(8))
        0: return 16'h0001 << below(GROUPS);
        1: return 16'hFFFF;
        2: return next() & next();
        3: return next() | next();
        default: return next();
      endcase
    endfunction
  endclass

  // Edges at which events happened, in rising order
  class event_log;
    longint unsigned edges[$];

    function void add(longint unsigned edge_number);
      edges.push_back(edge_number);
    endfunction

    function int unsigned count_upto(longint signed edge_number);
      int unsigned low = 0;
      int unsigned high = edges.size();
      while (low < high) begin
        int unsigned middle = (low + high) / 2;
        if (longint'(edges[middle]) <= edge_number) begin
          low = middle + 1;
        end else begin
          high = middle;
        end
      end
      return low;
    endfunction

    function int unsigned size();
      return edges.size();
    endfunction

    function void clear();
      edges.delete();
    endfunction
  endclass

  typedef struct {
    cell_t data;
    int unsigned number;
    longint unsigned first_edge;
    bit measured;
    bit gapless;
  } expected_t;

  // Expected behaviour of mrt, driven by what the bench sees at the ports.
  // Counter reads are checked against bounds: events that finished at the
  // ports SLACK cycles before the request must be counted, and events that
  // began after the acknowledge must not.
  class mrt_reference;
    localparam int SLACK = 48;

    expected_t expected[GROUPS][$];
    int unsigned cells_framed;
    int unsigned cells_overrun;
    bit ingress_overrun;
    logic [15:0] credit_overflow;
    logic [31:0] ctrl;

    // Counter events
    event_log accepted_first;
    event_log accepted_last;
    event_log dropped_first;
    bit empty_by_order[$];
    event_log credits;
    event_log sent[GROUPS];
    event_log crc_bad_first[GROUPS];
    event_log crc_bad_sent[GROUPS];

    function new();
      accepted_first = new();
      accepted_last = new();
      dropped_first = new();
      credits = new();
      for (int g = 0; g < GROUPS; g++) begin
        sent[g] = new();
        crc_bad_first[g] = new();
        crc_bad_sent[g] = new();
      end
      reset();
    endfunction

    function void reset();
      for (int g = 0; g < GROUPS; g++) begin
        expected[g].delete();
        sent[g].clear();
        crc_bad_first[g].clear();
        crc_bad_sent[g].clear();
      end
      cells_framed = 0;
      cells_overrun = 0;
      ingress_overrun = 0;
      credit_overflow = '0;
      ctrl = CTRL_RESET;
      accepted_first.clear();
      accepted_last.clear();
      dropped_first.clear();
      empty_by_order.delete();
      credits.clear();
    endfunction

    // A whole cell framed at the ingress
    function void ingress_cell(cell_t data, bit credited, longint unsigned first_edge,
                               longint unsigned last_edge, bit measured);
      expected_t entry;
      logic [15:0] bitmap = cell_bitmap(data);
      bit crc_bad = cell_crc_bad(data);
      cells_framed++;
      if (!credited) begin
        cells_overrun++;
        ingress_overrun = 1;
        return;
      end
      accepted_first.add(first_edge);
      accepted_last.add(last_edge);
      empty_by_order.push_back(bitmap == 0);
      if (bitmap == 0) begin
        dropped_first.add(first_edge);
      end
      for (int g = 0; g < GROUPS; g++) begin
        if (bitmap[g]) begin
          entry.data = egress_copy(data, g);
          entry.number = cells_framed - 1;
          entry.first_edge = first_edge;
          entry.measured = measured;
          entry.gapless = last_edge == first_edge + 3;
          expected[g].push_back(entry);
          if (crc_bad) begin
            crc_bad_first[g].add(first_edge);
          end
        end
      end
    endfunction

    function void credit_pulse(longint unsigned edge_number);
      credits.add(edge_number);
    endfunction

    function void egress_cell(int group, bit crc_bad, longint unsigned last_edge);
      sent[group].add(last_edge);
      if (crc_bad) begin
        crc_bad_sent[group].add(last_edge);
      end
    endfunction

    function int unsigned pending(int group);
      return expected[group].size();
    endfunction

    function int unsigned pending_total();
      int unsigned total = 0;
      for (int g = 0; g < GROUPS; g++) begin
        total += expected[g].size();
      end
      return total;
    endfunction

    // Empty-bitmap cells among those known to have left the ingress buffer
    function int unsigned dropped_lower(longint signed edge_number);
      int unsigned returned = credits.count_upto(edge_number);
      int unsigned departed = returned > INGRESS_CELLS ? returned - INGRESS_CELLS : 0;
      int unsigned count = 0;
      for (int i = 0; i < departed && i < empty_by_order.size(); i++) begin
        count += empty_by_order[i];
      end
      return count;
    endfunction

    function logic [31:0] error_value();
      return {credit_overflow, 15'b0, ingress_overrun};
    endfunction

    // Range of values a read may return when requested at request_edge and
    // acknowledged at acknowledge_edge
    function void read_range(logic [7:0] address, longint unsigned request_edge,
                             longint unsigned acknowledge_edge,
                             output logic [31:0] low, output logic [31:0] high);
      longint signed done_by = longint'(request_edge) - SLACK;
      longint signed started_by = longint'(acknowledge_edge);
      int g = address[3:0];
      low = 0;
      high = 0;
      if (address == ADDR_ID) begin
        low = ID_VALUE;
        high = ID_VALUE;
      end else if (address == ADDR_CTRL) begin
        low = ctrl;
        high = ctrl;
      end else if (address == ADDR_ERROR) begin
        low = error_value();
        high = error_value();
      end else if (address == ADDR_CELLS_ACCEPTED) begin
        low = accepted_last.count_upto(done_by);
        high = accepted_first.count_upto(started_by);
      end else if (address == ADDR_CELLS_DROPPED) begin
        low = dropped_lower(done_by);
        high = dropped_first.count_upto(started_by);
      end else if (address[7:4] == ADDR_CELLS_SENT[7:4]) begin
        low = sent[g].count_upto(done_by);
        high = sent[g].count_upto(started_by);
      end else if (address[7:4] == ADDR_CRC_ERRORS[7:4]) begin
        low = crc_bad_sent[g].count_upto(done_by);
        high = crc_bad_first[g].count_upto(started_by);
      end
    endfunction

    function bit is_counter(logic [7:0] address);
      return address == ADDR_CELLS_ACCEPTED || address == ADDR_CELLS_DROPPED
          || address[7:4] == ADDR_CELLS_SENT[7:4] || address[7:4] == ADDR_CRC_ERRORS[7:4];
    endfunction

    function bit is_mapped(logic [7:0] address);
      return address <= ADDR_CELLS_DROPPED || is_counter(address);
    endfunction

    // Register write as the register map defines it
    function void register_write(logic [7:0] address, logic [31:0] data);
      if (address == ADDR_CTRL) begin
        ctrl = {31'b0, data[0]};
      end else if (address == ADDR_ERROR) begin
        if (data[0]) begin
          ingress_overrun = 0;
        end
        credit_overflow = credit_overflow & ~data[31:16];
      end
    endfunction

    static function string register_name(logic [7:0] address);
      if (address == ADDR_ID) return "ID";
      if (address == ADDR_CTRL) return "CTRL";
      if (address == ADDR_ERROR) return "ERROR";
      if (address == ADDR_CELLS_ACCEPTED) return "CELLS_ACCEPTED";
      if (address == ADDR_CELLS_DROPPED) return "CELLS_DROPPED";
      if (address[7:4] == 4'h1) return $sformatf("CELLS_SENT[%0d]", address[3:0]);
      if (address[7:4] == 4'h2) return $sformatf("CRC_ERRORS[%0d]", address[3:0]);
      return $sformatf("unmapped 0x%02h", address);
    endfunction
  endclass

endpackage
