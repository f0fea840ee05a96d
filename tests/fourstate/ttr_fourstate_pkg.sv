// Register watches, filled by the bound checkers and read by the reset testbench
package ttr_fourstate_pkg;

  class register_watch;
    string name;
    int    checked;
    int    unknown;

    function new(string name);
      this.name = name;
      checked = 0;
      unknown = 0;
    endfunction
  endclass

  register_watch watches[$];

endpackage
