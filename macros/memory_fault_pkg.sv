// Planted coupling faults of the memory models, armed one memory test at a time.
package memory_fault_pkg;

  localparam int MOST_TESTS = 63;

  // The bench sets the memory test whose fault is armed, counted from 1, and
  // sets 0 between tests
  int armed_test = 0;

  // Instances named by each test's entry
  int named[MOST_TESTS + 1] = '{default: 0};

  // PATH MATCH
  function automatic bit path_holds(string path, string text);
    if (text.len() == 0)
      return 1'b1;
    for (int start = 0; start + text.len() <= path.len(); start++)
      if (path.substr(start, start + text.len() - 1) == text)
        return 1'b1;
    return 1'b0;
  endfunction

  // An entry's texts are joined by ':', and the path must hold each of them.
  // The netlists rename the levels (u_u_accum in a slice netlist, u_u_slice3
  // in the top's), so a slice and a memory in it are given as two texts.
  function automatic bit entry_names(string path, string entry);
    int from;
    from = 0;
    for (int at = 0; at <= entry.len(); at++)
      if (at == entry.len() || entry[at] == ":") begin
        if (!path_holds(path, entry.substr(from, at - 1)))
          return 1'b0;
        from = at + 1;
      end
    return 1'b1;
  endfunction

  // PLUSARG
  // One entry a memory test, separated by commas. An entry that ends in
  // @zeros plants the fault that a write of zeros sets off, which only the
  // last element of March C- finds; any other plants the one of ones.
  function automatic string entries();
    string list;
    list = "";
    void'($value$plusargs("memory_fault=%s", list));
    return list;
  endfunction

  function automatic int tests();
    string list;
    int count;
    list = entries();
    count = (list.len() > 0) ? 1 : 0;
    for (int at = 0; at < list.len(); at++)
      if (list[at] == ",")
        count++;
    return count;
  endfunction

  function automatic string kind_of(string entry);
    for (int at = 0; at < entry.len(); at++)
      if (entry[at] == "@")
        return entry.substr(at + 1, entry.len() - 1);
    return "ones";
  endfunction

  function automatic string texts_of(string entry);
    for (int at = 0; at < entry.len(); at++)
      if (entry[at] == "@")
        return entry.substr(0, at - 1);
    return entry;
  endfunction

  // PLANTING
  // Bit N of the mask stands for memory test N
  function automatic longint unsigned plant(string path, string kind, string effect);
    string list;
    string entry;
    longint unsigned mask;
    int test;
    int from;
    list = entries();
    mask = 0;
    test = 1;
    from = 0;
    if (list.len() == 0)
      return mask;
    for (int at = 0; at <= list.len(); at++)
      if (at == list.len() || list[at] == ",") begin
        entry = list.substr(from, at - 1);
        if (test <= MOST_TESTS && kind_of(entry) == kind && entry_names(path, texts_of(entry))) begin
          mask[test] = 1'b1;
          named[test]++;
          $display("memory fault in %s for memory test %0d: %s", path, test, effect);
        end
        test++;
        from = at + 1;
      end
    return mask;
  endfunction

  function automatic bit armed(longint unsigned mask);
    return armed_test > 0 && armed_test <= MOST_TESTS && mask[armed_test];
  endfunction

endpackage
