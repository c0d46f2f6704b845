package uxq_reference_pkg;

  localparam int RING = 65536;           // entries kept by append number
  localparam int SLICE_COUNT = 4;
  localparam longint SLICE_CAPACITY = 4096;
  localparam longint NONE = -1;
  localparam int STALL_LIVE = 15360;     // capacity-limit interrupt: 1,024 entries below the queue size

  class uxq_reference;

    // ENTRIES BY APPEND NUMBER
    logic [63:0] key [RING];
    logic [38:0] desc [RING];
    longint number [RING];
    bit live [RING];
    longint older [RING];                // live list in append order
    longint newer [RING];
    longint by_key [logic [63:0]][$];    // append numbers of each key, for exact receives

    // QUEUE STATE
    longint appends;                     // appends since the core reset
    longint oldest;                      // head of the live list
    longint newest;
    longint slice_oldest [SLICE_COUNT];  // no live entry of the slice below it
    int slice_live [SLICE_COUNT];
    int live_total;

    function new();
      clear();
    endfunction

    function void clear();
      for (int i = 0; i < RING; i++)
        live[i] = 1'b0;
      by_key.delete();
      appends = 0;
      oldest = NONE;
      newest = NONE;
      live_total = 0;
      for (int s = 0; s < SLICE_COUNT; s++) begin
        slice_oldest[s] = s;
        slice_live[s] = 0;
      end
    endfunction

    function bit is_live(longint n);
      if (n < 0 || n >= appends)
        return 1'b0;
      return live[n % RING] && number[n % RING] == n;
    endfunction

    // SLICE POINTERS
    // Append n goes to slice n mod 4 at position n / 4 of that slice.
    function longint tail(int s);
      return (appends + SLICE_COUNT - 1 - s) / SLICE_COUNT;
    endfunction

    function longint slice_first(int s);
      while (slice_oldest[s] < appends && !is_live(slice_oldest[s]))
        slice_oldest[s] += SLICE_COUNT;
      return slice_oldest[s] < appends ? slice_oldest[s] : NONE;
    endfunction

    // The head settles on the group of the oldest live entry, and on the
    // group of the tail when the slice is empty.
    function longint head(int s);
      longint first;
      first = slice_first(s);
      if (first == NONE)
        return tail(s) & ~longint'(3);
      return (first / SLICE_COUNT) & ~longint'(3);
    endfunction

    function bit full(int s);
      return tail(s) - head(s) >= SLICE_CAPACITY;
    endfunction

    // Appends the slice can take before it is full.
    function longint room(int s);
      return SLICE_CAPACITY - (tail(s) - head(s));
    endfunction

    function bit blocked(int s);
      return full(s) && slice_live[s] < SLICE_CAPACITY;
    endfunction

    // Stall term of the interrupt: a blocked slice while at least 1,024
    // entries of the queue are free.
    function bit stall();
      logic [31:0] value;
      value = status();
      return value[11:8] != 4'd0 && live_total <= STALL_LIVE;
    endfunction

    function int next_slice();
      return int'(appends % SLICE_COUNT);
    endfunction

    function logic [31:0] status();
      logic [31:0] value;
      value = 32'h0000_0001;
      for (int s = 0; s < SLICE_COUNT; s++) begin
        value[4 + s] = full(s);
        value[8 + s] = blocked(s);
      end
      return value;
    endfunction

    // APPEND
    // Returns 0 when the entry could not be kept: the slice in turn was
    // full, or live entries would span more than the ring.
    function bit append(logic [63:0] new_key, logic [38:0] new_desc);
      longint n;
      int slot;
      bit fits;
      n = appends;
      slot = int'(n % RING);
      fits = !full(next_slice()) && !live[slot];
      if (live[slot])
        unlink(number[slot]);
      key[slot] = new_key;
      desc[slot] = new_desc;
      number[slot] = n;
      live[slot] = 1'b1;
      older[slot] = newest;
      newer[slot] = NONE;
      if (newest == NONE)
        oldest = n;
      else
        newer[newest % RING] = n;
      newest = n;
      by_key[new_key].push_back(n);
      slice_live[n % SLICE_COUNT]++;
      live_total++;
      appends++;
      return fits;
    endfunction

    function void unlink(longint n);
      int slot;
      slot = int'(n % RING);
      if (older[slot] == NONE)
        oldest = newer[slot];
      else
        newer[older[slot] % RING] = newer[slot];
      if (newer[slot] == NONE)
        newest = older[slot];
      else
        older[newer[slot] % RING] = older[slot];
      live[slot] = 1'b0;
      slice_live[n % SLICE_COUNT]--;
      live_total--;
    endfunction

    // RECEIVE
    // Walks the live entries from the oldest and removes the first match. An
    // exact receive takes the first live entry of its key instead, which is
    // the same entry, since each key keeps its entries in append order.
    function void receive(logic [63:0] rcv_key, logic [63:0] rcv_mask,
                          output bit hit, output logic [38:0] hit_desc, output longint winner);
      longint n;
      int slot;
      hit = 1'b0;
      hit_desc = '0;
      winner = NONE;
      if (rcv_mask == 64'd0) begin
        if (!by_key.exists(rcv_key))
          return;
        while (by_key[rcv_key].size() > 0) begin
          n = by_key[rcv_key].pop_front();
          if (is_live(n) && key[n % RING] == rcv_key) begin
            hit = 1'b1;
            hit_desc = desc[n % RING];
            winner = n;
            unlink(n);
            return;
          end
        end
        by_key.delete(rcv_key);
        return;
      end
      n = oldest;
      while (n != NONE) begin
        slot = int'(n % RING);
        if (((key[slot] ^ rcv_key) & ~rcv_mask) == 64'd0) begin
          hit = 1'b1;
          hit_desc = desc[slot];
          winner = n;
          unlink(n);
          return;
        end
        n = newer[slot];
      end
    endfunction

    // Keys of the live entries, oldest first.
    function void live_keys(ref logic [63:0] keys [$], input int limit);
      longint n;
      keys.delete();
      n = oldest;
      while (n != NONE && keys.size() < limit) begin
        keys.push_back(key[n % RING]);
        n = newer[n % RING];
      end
    endfunction

  endclass

endpackage
