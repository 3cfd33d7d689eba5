// SRAM fault injection
package wf_sram_fault;

  // The bench names the SRAM by the end of its instance path, which the RTL, the netlists and the
  // mutant runs all keep, and each 1P SRAM model compares its own path after every change of version.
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
