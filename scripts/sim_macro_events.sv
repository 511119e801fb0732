`timescale 1ns/1ps
// Stand-in for the testbench's macro access log, for the Icarus runs of the
// register file models, which only need these names to exist
package fms_macro_events;

    bit poison_reads = 0;

    function automatic int unsigned register_macro(string path);
        return 0;
    endfunction

endpackage

// Icarus does not parse a package task called as a statement, so the models
// are read with these calls renamed to compilation-unit tasks
task automatic fms_macro_events_note_read(int unsigned macro, int unsigned address, real at_ns,
                                          real presented_ns, bit repeated, bit collision);
endtask

task automatic fms_macro_events_note_write(int unsigned macro, int unsigned address, real at_ns,
                                           bit collision);
endtask
