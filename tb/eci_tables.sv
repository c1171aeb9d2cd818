`ifndef ECI_TABLES_SV
`define ECI_TABLES_SV

package eci_tables_pkg;

  // per slice: throttle and count table of lanes 0 to 3, then delay banks 0 and 1
  localparam int TABLES = 10;
  localparam int MACROS = 8 * TABLES;

  // read enable in bit 1, write enable in bit 0
  logic [1:0] pins[MACROS];
  int enlisted[$];
  string strays[$];

  function automatic int find(string path, string word);
    for (int i = 0; i + word.len() <= path.len(); i++)
      if (path.substr(i, i + word.len() - 1) == word) return i;
    return -1;
  endfunction

  function automatic int digit_after(string path, string word);
    int i, d;
    i = find(path, word);
    if (i < 0 || i + word.len() >= path.len()) return -1;
    d = int'(path.getc(i + word.len())) - 48;
    return d >= 0 && d <= 9 ? d : -1;
  endfunction

  // flattened netlists keep the instance path in one escaped name, so the path is searched as text
  function automatic int table_index(string path);
    int s, l, b;
    s = digit_after(path, "u_slice");
    if (s < 0 || s > 7) return -1;
    b = digit_after(path, "u_bank");
    if (find(path, "u_delay") >= 0 && (b == 0 || b == 1)) return s * TABLES + 8 + b;
    l = digit_after(path, "gen_lane[");
    if (l < 0 || l > 3) return -1;
    if (find(path, "u_throttle") >= 0) return s * TABLES + 2 * l;
    if (find(path, "u_count") >= 0) return s * TABLES + 2 * l + 1;
    return -1;
  endfunction

  function automatic int enlist(string path);
    int i;
    i = table_index(path);
    if (i < 0) strays.push_back(path);
    else enlisted.push_back(i);
    return i;
  endfunction

  function automatic string table_name(int i);
    int s, t;
    s = i / TABLES;
    t = i % TABLES;
    if (t >= 8) return $sformatf("slice %0d delay bank %0d", s, t - 8);
    if (t % 2) return $sformatf("slice %0d lane %0d count table", s, t / 2);
    return $sformatf("slice %0d lane %0d throttle table", s, t / 2);
  endfunction

endpackage

`endif
