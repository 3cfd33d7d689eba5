// SRAM fault injection
package wf_sram_fault;

  // The bench names the SRAM by the part of its instance path that the RTL, the gate netlists and the
  // mutant netlist all keep (u_line2.u_rbuf.u_ram1.u_macro), and each 1P SRAM model looks for that name in
  // its own path after every change of version.
  string target = "";
  int data_bit = 0;
  bit level = 1'b0;
  int version = 0;
  int taken = 0;

  // test whether a path holds a name
  function automatic bit holds(string path, string name);
    if (name.len() == 0)
      return 1'b0;
    for (int i = 0; i + name.len() <= path.len(); i++)
      if (path.substr(i, i + name.len() - 1) == name)
        return 1'b1;
    return 1'b0;
  endfunction

endpackage
