package mcl_ref_model;

  import mcl_pkg::*;

  // SIZES
  localparam int MEMORY_COUNT     = 12;     // install selects 0 to 11
  localparam int NODE_WORDS       = 256;
  localparam int RECORD_COUNT     = 1024;
  localparam int RESPONSE_STAGE   = 20;
  localparam int RECORD_STAGE     = 18;
  localparam int WRITE_LATENCY    = 5;
  localparam int MERGE_LATENCY    = 6;
  localparam int FENCE_CLEAR      = 22;
  localparam int HISTORY_EDGES    = 2000;   // versions kept behind the newest

  typedef logic [31:0] resolution_key_t;    // network and address bits 31:8

  // RANDOM SOURCE
  // A local generator keeps the stimulus the same in every simulator.
  class random_source;
    int unsigned state;

    function new(int unsigned seed);
      state = (seed == 0) ? 32'h6d2b79f5 : seed;
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int below(int count);
      if (count <= 1)
        return 0;
      return int'(next() % count);
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // FORMATS
  function automatic resolution_key_t key_of(logic [7:0] net, logic [31:0] address);
    return {net, address[31:8]};
  endfunction

  function automatic logic [3:0] address_nibble(logic [31:0] address, int level);
    return address[31 - 4 * level -: 4];
  endfunction

  function automatic int count_below(logic [30:0] bits, int position);
    int count = 0;
    for (int i = 0; i < position; i++)
      count += int'(bits[i]);
    return count;
  endfunction

  function automatic logic [63:0] node_word(logic [15:0] external, logic [14:0] internal,
                                            logic [7:0] child_base, logic [9:0] result_base);
    logic [63:0] word = '0;
    word[15:0]  = external;
    word[30:16] = internal;
    word[38:31] = child_base;
    word[48:39] = result_base;
    return word;
  endfunction

  function automatic logic [63:0] leaf_word(logic [30:0] internal, logic [9:0] result_base);
    logic [63:0] word = '0;
    word[30:0]  = internal;
    word[40:31] = result_base;
    return word;
  endfunction

  function automatic logic [47:0] locator(logic [31:0] address, logic [7:0] priority_level,
                                          logic [7:0] weight);
    return {address, priority_level, weight};
  endfunction

  function automatic logic [127:0] record_word(bit valid, bit negative, logic [15:0] stamp,
                                               logic [47:0] locator0, logic [47:0] locator1);
    logic [127:0] word = '0;
    word[47:0]   = locator0;
    word[95:48]  = locator1;
    word[111:96] = stamp;
    word[126]    = negative;
    word[127]    = valid;
    return word;
  endfunction

  // Records name their network and route so that a record from another key shows.
  function automatic logic [127:0] route_record(logic [7:0] net, logic [31:0] value, int length,
                                                bit valid, bit negative, logic [15:0] stamp,
                                                logic [7:0] version);
    return record_word(valid, negative, stamp,
                       locator(value, net, 8'(length)),
                       locator({net, version, 8'(length), 8'h5a}, version, ~net));
  endfunction

  function automatic logic [7:0] record_net(logic [127:0] record);
    return record[15:8];
  endfunction

  function automatic logic [143:0] install_word(logic [3:0] opcode, logic [3:0] select,
                                                logic [7:0] address, logic [127:0] data);
    return {opcode, select, address, data};
  endfunction

  function automatic logic [143:0] release_word(int id, resolution_key_t key);
    return install_word(OP_RELEASE, 4'h0, 8'(id), {96'h0, key});
  endfunction

  function automatic logic [143:0] fence_word();
    return install_word(OP_FENCE, 4'h0, 8'h0, '0);
  endfunction

  function automatic bit stamp_expired(logic [15:0] now, logic [15:0] stamp);
    logic [15:0] age;
    age = now - stamp;
    return age >= 16'd1 && age <= 16'd32767;
  endfunction

  // REGISTERS
  localparam logic [7:0]  REG_ID           = 8'h00;
  localparam logic [7:0]  REG_FULL_REPLIES = 8'h24;
  localparam logic [7:0]  REG_FULL_CYCLES  = 8'h28;
  localparam logic [7:0]  REG_MERGE_PEAK   = 8'h2C;
  localparam logic [7:0]  REG_CONTROL      = 8'h04;
  localparam logic [31:0] ID_VALUE         = 32'h4D434C04;   // revision 0x04
  localparam logic [31:0] COUNT_LIMIT      = 32'hffff_ffff;

  function automatic logic [31:0] count_add(logic [31:0] count, int add);
    longint sum = longint'(count) + longint'(add);
    return (sum > longint'(COUNT_LIMIT)) ? COUNT_LIMIT : 32'(sum);
  endfunction

  // MERGE TABLE COUNTERS
  // FULL_REPLIES is exact once the test knows every FULL reply. FULL_CYCLES
  // and MERGE_PEAK depend on the table's own edges, so the bench judges them
  // over the window of each register access.
  class merge_counters;
    logic [31:0] full_replies;
    int          peak;

    function new();
      reset();
    endfunction

    function void reset();
      full_replies = '0;
      peak = 0;
    endfunction

    function void full(int count);
      full_replies = count_add(full_replies, count);
    endfunction

    // A write clears the count and keeps the increment of its own cycle.
    function void written(int increment);
      full_replies = 32'(increment);
    endfunction

    function void entries(int live);
      if (live > peak)
        peak = live;
    endfunction

    function void peak_loaded(int live);
      peak = live;
    endfunction

    // Change of FULL_CYCLES between two reads, with the table full throughout.
    function void cycles_between(longint first_low, longint first_high, longint second_low,
                                 longint second_high, output longint low, output longint high);
      low = second_low - first_high;
      high = second_high - first_low;
    endfunction
  endclass

  // FREEZE
  // A write that sets CONTROL.freeze stops all three counters at one core edge inside its window, and
  // one that clears it starts them again at one edge inside its own. The bench logs the edge at which
  // each FULL reply counts, and a read while frozen must be explained by one start edge and one stop
  // edge shared by the three counters. Edges are named as core_edge names them, and a start or stop
  // edge is the first edge that counts or that no longer counts.
  localparam int FULL_COUNT_DELAY = 6;      // miss edge to the edge that counts its FULL reply
  localparam int ALLOC_DELAY      = 5;      // miss edge to the edge that takes its entry into the live count
  localparam int FREEZE_COUNTERS  = 3;      // FULL_REPLIES, FULL_CYCLES, MERGE_PEAK

  typedef struct {
    longint low;
    longint high;
  } edge_span_t;

  class freeze_model;
    bit          frozen;
    edge_span_t  start;
    edge_span_t  stop;
    bit          known [FREEZE_COUNTERS];     // value written while frozen
    bit          waiting [FREEZE_COUNTERS];   // a clear came after the write
    bit          counted [FREEZE_COUNTERS];   // a clear and a stop came after the write
    logic [31:0] base [FREEZE_COUNTERS];
    int          live;                        // live count up to live_edge
    longint      live_edge;                   // edge of one step in the live count, -1 for none
    int          live_after;
    edge_span_t  replies [$];
    longint      found_start;                 // start of the first fit
    longint      first_stop;                  // stop edges that fit
    longint      last_stop;

    function new();
      core_reset();
      steady(0);
    endfunction

    function void steady(int count);
      live = count;
      live_edge = -1;
      live_after = count;
    endfunction

    function void step(longint at, int count);
      live_edge = at;
      live_after = count;
    endfunction

    // Live count between edge at - 1 and edge at.
    function int live_before(longint at);
      return (live_edge >= 0 && at > live_edge) ? live_after : live;
    endfunction

    // A core reset clears freeze, and the counters then run.
    function void core_reset();
      frozen = 0;
      for (int c = 0; c < FREEZE_COUNTERS; c++) begin
        known[c] = 0;
        waiting[c] = 0;
        counted[c] = 0;
      end
      replies.delete();
    endfunction

    function void control(bit freeze, longint low, longint high);
      if (freeze && !frozen) begin
        frozen = 1;
        stop.low = low;
        stop.high = high;
        for (int c = 0; c < FREEZE_COUNTERS; c++)
          if (waiting[c]) begin
            waiting[c] = 0;
            counted[c] = 1;
          end
      end else if (!freeze && frozen) begin
        frozen = 0;
        start.low = low;
        start.high = high;
        for (int c = 0; c < FREEZE_COUNTERS; c++)
          if (counted[c])
            known[c] = 0;     // two counted stretches are not modelled
          else if (known[c])
            waiting[c] = 1;
      end
    endfunction

    // Counter c written: a clear to the increment of the cycle, or the live count for MERGE_PEAK.
    function void written(int c);
      known[c] = frozen;
      waiting[c] = 0;
      counted[c] = 0;
      base[c] = (c == 2) ? 32'(live_after) : 32'h0;
    endfunction

    function void reply(longint low, longint high);
      edge_span_t span;
      span.low = low;
      span.high = high;
      replies.push_back(span);
      while (replies.size() > 4000)
        void'(replies.pop_front());
    endfunction

    // Values after a stretch counted from edge first to edge stop_edge - 1, low and high where a
    // reply's edge is not exact.
    function void stretch(longint first, longint stop_edge, output logic [31:0] low [FREEZE_COUNTERS],
                          output logic [31:0] high [FREEZE_COUNTERS]);
      int sure = 0;
      int maybe = 0;
      foreach (replies[r])
        if (replies[r].low >= first && replies[r].high < stop_edge)
          sure++;
        else if (replies[r].high >= first && replies[r].low < stop_edge)
          maybe++;
      low[0] = base[0] + 32'(sure);
      high[0] = low[0] + 32'(maybe);
      // the full flag and the peak's compare are registered one edge apart
      low[1] = base[1];
      low[2] = base[2];
      for (longint at = first; at < stop_edge; at++) begin
        if (live_before(at - 1) == MERGE_ENTRIES)
          low[1]++;
        if (32'(live_before(at)) > low[2])
          low[2] = 32'(live_before(at));
      end
      high[1] = low[1];
      high[2] = low[2];
    endfunction

    // Returns 0 when no start and stop edge in the windows explain the values read.
    function bit explains(logic [31:0] value [FREEZE_COUNTERS]);
      bit any = 0;
      int fit_count = 0;
      logic [31:0] low [FREEZE_COUNTERS];
      logic [31:0] high [FREEZE_COUNTERS];
      for (int c = 0; c < FREEZE_COUNTERS; c++)
        if (known[c] && !counted[c] && value[c] !== base[c])
          return 0;
      for (int c = 0; c < FREEZE_COUNTERS; c++)
        any |= known[c] && counted[c];
      first_stop = -1;
      last_stop = -1;
      if (!any)
        return 1;
      for (longint first = start.low; first <= start.high; first++)
        for (longint stop_edge = stop.low; stop_edge <= stop.high; stop_edge++) begin
          bit fits = stop_edge > first;
          stretch(first, stop_edge, low, high);
          for (int c = 0; c < FREEZE_COUNTERS; c++)
            if (known[c] && counted[c] && (value[c] < low[c] || value[c] > high[c]))
              fits = 0;
          if (!fits)
            continue;
          if (fit_count == 0)
            found_start = first;
          if (first_stop < 0 || stop_edge < first_stop)
            first_stop = stop_edge;
          if (stop_edge > last_stop)
            last_stop = stop_edge;
          fit_count++;
        end
      return fit_count > 0;
    endfunction
  endclass

  // MAP IMAGE
  // Every version of every word is kept with its write edge, so a lookup can be
  // evaluated at its launch against the words that its reads returned.
  typedef struct {
    longint       written;
    bit           known;
    logic [127:0] value;
  } version_t;

  // Queues are held one per object and reached through a local handle, because
  // updates made through an array element inside a class are lost in Verilator 5.046.
  class word_history;
    version_t versions [$];
  endclass

  class map_image;
    word_history words [MEMORY_COUNT * NODE_WORDS];

    function void write(int memory, int address, logic [127:0] value, longint written,
                        bit known = 1);
      version_t version;
      word_history word = words[memory * NODE_WORDS + address];
      if (word == null) begin
        word = new();
        words[memory * NODE_WORDS + address] = word;
      end
      version.written = written;
      version.known = known;
      version.value = value;
      word.versions.push_back(version);
      while (word.versions.size() > 2 && word.versions[1].written < written - HISTORY_EDGES)
        void'(word.versions.pop_front());
    endfunction

    // A read at edge R returns the last word written at an edge before R.
    function bit read(int memory, int address, longint read_edge, output logic [127:0] value);
      word_history word = words[memory * NODE_WORDS + address];
      value = '0;
      if (word == null)
        return 0;
      for (int i = word.versions.size() - 1; i >= 0; i--)
        if (word.versions[i].written < read_edge) begin
          value = word.versions[i].value;
          return word.versions[i].known;
        end
      return 0;
    endfunction

    function void clear_level0(longint written);
      for (int address = 0; address < NODE_WORDS; address++)
        write(0, address, '0, written);
    endfunction

    function void forget(int memory, int address, longint written);
      write(memory, address, '0, written, 0);
    endfunction
  endclass

  // WALK
  typedef struct {
    bit           known;      // no word on the path was undefined
    bit           matched;
    int           index;
    logic [127:0] record;
    int           levels;     // node words read
  } walk_t;

  function automatic walk_t walk(map_image image, logic [7:0] net, logic [31:0] address,
                                 longint read_edge [9]);
    walk_t result;
    int node_address = int'(net);
    int best = -1;
    result.known = 1;
    result.matched = 0;
    result.index = -1;
    result.record = '0;
    result.levels = 0;

    for (int level = 0; level < 8; level++) begin
      logic [127:0] word;
      logic [30:0] internal;
      logic [15:0] external;
      int base;
      int top;
      int nibble;
      if (!image.read(level, node_address, read_edge[level], word)) begin
        result.known = 0;
        return result;
      end
      result.levels++;
      nibble = int'(address_nibble(address, level));
      if (level < 7) begin
        internal = {16'h0, word[30:16]};
        external = word[15:0];
        base = int'(word[48:39]);
        top = 3;
      end else begin
        internal = word[30:0];
        external = '0;
        base = int'(word[40:31]);
        top = 4;
      end

      for (int length = top; length >= 0; length--) begin
        int position = (1 << length) - 1 + (nibble >> (4 - length));
        if (internal[position]) begin
          best = (base + count_below(internal, position)) % RECORD_COUNT;
          break;
        end
      end

      if (level == 7 || !external[nibble])
        break;
      node_address = (int'(word[38:31]) + count_below({15'h0, external}, nibble)) % NODE_WORDS;
    end

    if (best < 0)
      return result;
    result.matched = 1;
    result.index = best;
    if (!image.read(8 + best / 256, best % 256, read_edge[8], result.record))
      result.known = 0;
    return result;
  endfunction

  // SPACE
  typedef struct {
    int memory;      // 1 to 7 node levels, 8 for the record space
    int base;
    int count;
  } block_t;

  class block_allocator;
    int size;
    bit used [];

    function new(int size);
      this.size = size;
      used = new[size];
    endfunction

    function bit fits(int base, int count);
      for (int i = 0; i < count; i++)
        if (used[(base + i) % size])
          return 0;
      return 1;
    endfunction

    // First fit from start, contiguous modulo the size.
    function int take(int count, int start = 0);
      if (count == 0)
        return 0;
      for (int offset = 0; offset < size; offset++) begin
        int base = (start + offset) % size;
        if (fits(base, count)) begin
          claim(base, count);
          return base;
        end
      end
      return -1;
    endfunction

    function void claim(int base, int count);
      for (int i = 0; i < count; i++)
        used[(base + i) % size] = 1;
    endfunction

    function void give(int base, int count);
      for (int i = 0; i < count; i++)
        used[(base + i) % size] = 0;
    endfunction
    function void reset();
      foreach (used[i])
        used[i] = 0;
    endfunction
  endclass

  class map_space;
    block_allocator levels [8];    // level 0 is fixed by network and never taken
    block_allocator records;
    int record_start;              // where the next record search begins

    function new();
      for (int level = 0; level < 8; level++)
        levels[level] = new(NODE_WORDS);
      records = new(RECORD_COUNT);
      record_start = 0;
    endfunction

    function int take(int memory, int count);
      int base;
      if (memory == 8) begin
        base = records.take(count, record_start);
        if (base >= 0 && count > 0)
          record_start = (base + count) % RECORD_COUNT;
        return base;
      end
      return levels[memory].take(count);
    endfunction

    function void give(block_t block);
      if (block.memory == 8)
        records.give(block.base, block.count);
      else
        levels[block.memory].give(block.base, block.count);
    endfunction

    function void reset();
      foreach (levels[i])
        levels[i].reset();
      records.reset();
      record_start = 0;
    endfunction
  endclass

  // ROUTES AND TRIE LAYOUT
  typedef struct {
    logic [7:0]   net;
    logic [31:0]  value;     // host bits zero
    int           length;    // 0 to 32
    logic [127:0] record;
    int           index;     // record index in the current layout
  } route_t;

  typedef struct {
    int           memory;    // install select
    int           address;
    logic [127:0] data;
  } map_write_t;

  function automatic logic [31:0] prefix_mask(int length);
    return (length == 0) ? 32'h0 : ~((33'h1 << (32 - length)) - 1);
  endfunction

  function automatic int route_level(int length);
    return (length >= 28) ? 7 : length / 4;
  endfunction

  typedef struct {
    int          level;
    logic [31:0] path;       // top 4*level bits
    logic [30:0] internal;
    logic [15:0] external;
    int          child_base;
    int          result_base;
    int          address;
    int          first_route;
  } trie_node_t;

  // One network's trie in its own blocks. Records and deeper levels are listed
  // first and the root last, so no word is linked before it is written.
  class network_layout;
    logic [7:0]   net;
    route_t       routes [$];
    block_t       blocks [$];
    map_write_t   writes [$];
    trie_node_t   nodes [$];
    int           node_of [longint];

    function longint node_key(int level, logic [31:0] path);
      return (longint'(level) << 32) | longint'(path);
    endfunction

    function int find_or_add(int level, logic [31:0] path);
      longint key = node_key(level, path);
      trie_node_t node;
      if (node_of.exists(key))
        return node_of[key];
      node.level = level;
      node.path = path;
      node.internal = '0;
      node.external = '0;
      node.child_base = 0;
      node.result_base = 0;
      node.address = (level == 0) ? int'(net) : -1;
      node.first_route = -1;
      nodes.push_back(node);
      node_of[key] = nodes.size() - 1;
      return nodes.size() - 1;
    endfunction

    function int position_of(route_t route);
      int level = route_level(route.length);
      int length = route.length - 4 * level;
      int nibble = int'(address_nibble(route.value, level));
      return (1 << length) - 1 + (nibble >> (4 - length));
    endfunction

    function bit build(logic [7:0] net_index, route_t route_list [$], map_space space);
      this.net = net_index;
      routes = route_list;
      blocks.delete();
      writes.delete();
      nodes.delete();
      node_of.delete();

      void'(find_or_add(0, 32'h0));

      // nodes on every route's path
      foreach (routes[r]) begin
        int level = route_level(routes[r].length);
        for (int depth = 0; depth <= level; depth++) begin
          int index = find_or_add(depth, routes[r].value & prefix_mask(4 * depth));
          int position = position_of(routes[r]);
          int nibble = int'(address_nibble(routes[r].value, depth));
          if (depth == level)
            nodes[index].internal = nodes[index].internal | (31'h1 << position);
          else
            nodes[index].external = nodes[index].external | (16'h1 << nibble);
        end
      end

      // blocks, level by level
      for (int level = 0; level < 8; level++)
        foreach (nodes[n]) begin
          int results;
          if (nodes[n].level != level)
            continue;
          results = count_below(nodes[n].internal, 31);
          if (results > 0) begin
            nodes[n].result_base = space.take(8, results);
            if (nodes[n].result_base < 0)
              return 0;
            blocks.push_back('{8, nodes[n].result_base, results});
          end
          if (level < 7 && nodes[n].external != 0) begin
            int children = count_below({15'h0, nodes[n].external}, 16);
            nodes[n].child_base = space.take(level + 1, children);
            if (nodes[n].child_base < 0)
              return 0;
            blocks.push_back('{level + 1, nodes[n].child_base, children});
            for (int x = 0; x < 16; x++)
              if (nodes[n].external[x]) begin
                longint key = node_key(level + 1, nodes[n].path | (32'(x) << (28 - 4 * level)));
                nodes[node_of[key]].address =
                  (nodes[n].child_base + count_below({15'h0, nodes[n].external}, x)) % NODE_WORDS;
              end
          end
        end

      // record indices
      foreach (routes[r]) begin
        int level = route_level(routes[r].length);
        int n = node_of[node_key(level, routes[r].value & prefix_mask(4 * level))];
        routes[r].index = (nodes[n].result_base +
                           count_below(nodes[n].internal, position_of(routes[r]))) % RECORD_COUNT;
        writes.push_back('{8 + routes[r].index / 256, routes[r].index % 256, routes[r].record});
      end

      // nodes, deepest level first
      for (int level = 7; level >= 0; level--)
        foreach (nodes[n])
          if (nodes[n].level == level)
            writes.push_back('{level, nodes[n].address, {64'h0, word_of(n)}});
      return 1;
    endfunction

    function logic [63:0] word_of(int n);
      if (nodes[n].level == 7)
        return leaf_word(nodes[n].internal, 10'(nodes[n].result_base));
      return node_word(nodes[n].external, nodes[n].internal[14:0], 8'(nodes[n].child_base),
                       10'(nodes[n].result_base));
    endfunction

    function int node_at(int level, logic [31:0] address);
      longint key = node_key(level, address & prefix_mask(4 * level));
      return node_of.exists(key) ? node_of[key] : -1;
    endfunction
  endclass

  // CONTROL PLANE MAP
  // The control plane's own copy of the map: the routes of each network and the
  // layout they are written in. A route change rebuilds the network in fresh
  // blocks and retires the old ones until the next FENCE.
  class route_table;
    route_t items [$];
  endclass

  class map_database;
    map_space      space;
    network_layout layouts [256];
    route_table    routes [256];
    block_t        retired [$];

    function new();
      space = new();
      for (int net = 0; net < 256; net++)
        routes[net] = new();
    endfunction

    function void reset();
      space.reset();
      retired.delete();
      for (int net = 0; net < 256; net++) begin
        route_table listing = routes[net];
        layouts[net] = null;
        listing.items.delete();
      end
    endfunction

    function int count(logic [7:0] net);
      return routes[net].items.size();
    endfunction

    function route_t route(logic [7:0] net, int r);
      return routes[net].items[r];
    endfunction

    function int find(logic [7:0] net, logic [31:0] value, int length);
      for (int r = 0; r < routes[net].items.size(); r++)
        if (routes[net].items[r].length == length &&
            routes[net].items[r].value == (value & prefix_mask(length)))
          return r;
      return -1;
    endfunction

    function int set_route(logic [7:0] net, logic [31:0] value, int length, logic [127:0] record);
      int r = find(net, value, length);
      route_table listing = routes[net];
      route_t item;
      if (r >= 0) begin
        listing.items[r].record = record;
        return r;
      end
      item.net = net;
      item.value = value & prefix_mask(length);
      item.length = length;
      item.record = record;
      item.index = -1;
      listing.items.push_back(item);
      return listing.items.size() - 1;
    endfunction
    function int longest(logic [7:0] net, logic [31:0] address);
      int best = -1;
      for (int r = 0; r < routes[net].items.size(); r++)
        if ((address & prefix_mask(routes[net].items[r].length)) == routes[net].items[r].value &&
            (best < 0 || routes[net].items[r].length > routes[net].items[best].length))
          best = r;
      return best;
    endfunction

    // New layout in free space, old blocks retired. Returns 0 when space ran out.
    function bit rebuild(logic [7:0] net, ref map_write_t writes [$]);
      network_layout layout = new();
      network_layout previous = layouts[net];
      route_table listing = routes[net];
      if (!layout.build(net, listing.items, space)) begin
        foreach (layout.blocks[b])
          space.give(layout.blocks[b]);
        return 0;
      end
      if (previous != null)
        foreach (previous.blocks[b])
          retired.push_back(previous.blocks[b]);
      layouts[net] = layout;
      listing.items = layout.routes;
      foreach (layout.writes[w])
        writes.push_back(layout.writes[w]);
      return 1;
    endfunction

    // Record rewrite in place, for a route already laid out.
    function map_write_t record_write(logic [7:0] net, int r, logic [127:0] record);
      map_write_t write;
      route_table listing = routes[net];
      network_layout layout = layouts[net];
      listing.items[r].record = record;
      if (layout != null)
        layout.routes[r].record = record;
      write.memory = 8 + listing.items[r].index / 256;
      write.address = listing.items[r].index % 256;
      write.data = record;
      return write;
    endfunction

    // Called once a FENCE is queued behind the unlinking words.
    function void release_retired();
      foreach (retired[b])
        space.give(retired[b]);
      retired.delete();
    endfunction
  endclass

  // MERGE TABLE TRACKER
  // The table is seen only through request words and the releases sent to it, and
  // its times are known within windows, so the checks below flag only what no
  // order of events inside those windows allows.
  typedef struct {
    resolution_key_t key;
    logic [31:0]     address;     // full address of the allocating miss
    longint          alloc_low;   // table edge of the allocation
    longint          alloc_high;
    bit              released;
    longint          release_low;
    longint          release_high;
    longint          free_high;   // latest edge at which it may still be busy
    longint          word_taken;  // edge at which its request word left the port
    bit              reset_cut;   // cut off by a core reset
    int              slice;       // of the allocating miss
    longint          miss_edge;
    bit              announced;   // known to the test before its request word
  } allocation_t;

  localparam longint NEVER = 64'h7fffffffffffffff;

  // The interface does not say how soon after the word leaves the port the entry is free.
  localparam int WORD_FREE_BOUND = 40;

  class allocation_list;
    allocation_t items [$];
  endclass

  class merge_tracker;
    allocation_list history [MERGE_ENTRIES];
    int          stale_expected;

    function new();
      for (int id = 0; id < MERGE_ENTRIES; id++)
        history[id] = new();
    endfunction

    function void reset();
      for (int id = 0; id < MERGE_ENTRIES; id++) begin
        allocation_list list = history[id];
        foreach (list.items[a])
          list.items[a].reset_cut = 1;
      end
    endfunction

    function int current(int id);
      if (history[id].items.size() == 0 || history[id].items[$].reset_cut)
        return -1;
      return history[id].items.size() - 1;
    endfunction

    // Misses of one slice reach the table in the order they left it.
    function bit allocated_before(allocation_t entry, longint low, int slice, longint miss_edge);
      return entry.alloc_high < low || (slice >= 0 && entry.slice == slice && entry.miss_edge < miss_edge);
    endfunction

    // A released entry stays draining until its request word has left the port.
    function longint busy_low(allocation_t entry);
      if (!entry.released)
        return NEVER;
      return (entry.word_taken > entry.release_low) ? entry.word_taken : entry.release_low;
    endfunction

    function longint busy_high(allocation_t entry);
      if (!entry.released || entry.word_taken == NEVER)
        return NEVER;
      return (entry.word_taken + WORD_FREE_BOUND > entry.free_high) ?
             entry.word_taken + WORD_FREE_BOUND : entry.free_high;
    endfunction

    function bit definitely_busy(int id, longint low, longint high, int slice = -1,
                                 longint miss_edge = -1);
      for (int a = 0; a < history[id].items.size(); a++) begin
        allocation_t entry = history[id].items[a];
        longint busy_until = busy_low(entry);
        if (entry.reset_cut)
          continue;
        if (allocated_before(entry, low, slice, miss_edge) && busy_until > high)
          return 1;
      end
      return 0;
    endfunction

    function bit possibly_busy(int id, longint low, longint high);
      for (int a = 0; a < history[id].items.size(); a++) begin
        allocation_t entry = history[id].items[a];
        longint busy_until = busy_high(entry);
        if (entry.reset_cut)
          continue;
        if (entry.alloc_low <= high && busy_until >= low)
          return 1;
      end
      return 0;
    endfunction

    // An entry holds the key and takes misses for the whole window.
    function int live_with_key(resolution_key_t key, longint low, longint high, int slice = -1,
                               longint miss_edge = -1);
      for (int id = 0; id < MERGE_ENTRIES; id++)
        for (int a = 0; a < history[id].items.size(); a++) begin
          allocation_t entry = history[id].items[a];
          longint live_until = entry.released ? entry.release_low : 64'h7fffffffffffffff;
          if (!entry.reset_cut && entry.key == key && live_until > high &&
              allocated_before(entry, low, slice, miss_edge))
            return id;
        end
      return -1;
    endfunction

    function bit possibly_full(longint low, longint high);
      int busy = 0;
      for (int id = 0; id < MERGE_ENTRIES; id++)
        busy += int'(possibly_busy(id, low, high));
      return busy >= MERGE_ENTRIES;
    endfunction

    function bit ever_used(int id);
      for (int a = 0; a < history[id].items.size(); a++)
        if (!history[id].items[a].reset_cut)
          return 1;
      return 0;
    endfunction

    function void allocate(int id, resolution_key_t key, logic [31:0] address,
                           longint low, longint high, int slice = -1, longint miss_edge = -1);
      allocation_list list;
      allocation_t entry;
      entry.key = key;
      entry.address = address;
      entry.alloc_low = low;
      entry.alloc_high = high;
      entry.released = 0;
      entry.release_low = 0;
      entry.release_high = 0;
      entry.free_high = 0;
      entry.word_taken = high;
      entry.reset_cut = 0;
      entry.slice = slice;
      entry.miss_edge = miss_edge;
      entry.announced = 0;
      list = history[id];
      list.items.push_back(entry);
    endfunction

    // An allocation that the test can place before its request word is read.
    function void announce(int id, resolution_key_t key, logic [31:0] address, longint low,
                           longint high);
      allocation_list list = history[id];
      allocate(id, key, address, low, high);
      list.items[list.items.size() - 1].announced = 1;
      list.items[list.items.size() - 1].word_taken = NEVER;
    endfunction

    // The request word of an announced allocation, which needs no miss of its own.
    function bit word_of_announced(int id, resolution_key_t key, longint at);
      int a = current(id);
      allocation_list list = history[id];
      if (a < 0 || !list.items[a].announced || list.items[a].key != key)
        return 0;
      list.items[a].announced = 0;
      list.items[a].word_taken = at;
      return 1;
    endfunction

    // Returns 1 when the table is expected to accept the release.
    function bit release_entry(int id, resolution_key_t key, longint low, longint high,
                         longint drain_bound);
      int a = (id < MERGE_ENTRIES) ? current(id) : -1;
      allocation_list list;
      if (a < 0 || history[id].items[a].released || history[id].items[a].key != key) begin
        stale_expected++;
        return 0;
      end
      list = history[id];
      list.items[a].released = 1;
      list.items[a].release_low = low;
      list.items[a].release_high = high;
      list.items[a].free_high = high + drain_bound;
      return 1;
    endfunction
  endclass

endpackage
