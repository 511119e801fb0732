`timescale 1ns/1ps
// Accesses seen by the macro simulation models, read by the testbench
package fms_macro_events;

    localparam int unsigned FMASK = 16;
    localparam int unsigned SURVIVAL = 17;
    localparam int unsigned OTHER = 18;

    typedef struct {
        int unsigned macro;
        bit          write;
        bit          repeated;
        bit          collision;
        int unsigned address;
        real         at_ns;
        real         presented_ns;
    } access_t;

    access_t accesses[$];
    string   names[$];

    // Read data stays valid for one clock after a read, then is inverted until the next read
    bit poison_reads = 0;

    function automatic int find(string text, string part);
        for (int start = 0; start + part.len() <= text.len(); start++)
            if (text.substr(start, start + part.len() - 1) == part)
                return start;
        return -1;
    endfunction

    // Value bank b gives 2b (u_ram_lo) and 2b+1 (u_ram_hi)
    function automatic int unsigned register_macro(string path);
        int position;
        int bank;
        names.push_back(path);
        if (find(path, "u_fmask_ram") >= 0)
            return FMASK;
        if (find(path, "u_survival_ram") >= 0)
            return SURVIVAL;
        position = find(path, "g_bank[");
        if (position < 0)
            return OTHER;
        bank = path.substr(position + 7, position + 7).atoi();
        if (bank > 7)
            return OTHER;
        if (find(path, "u_ram_hi") >= 0)
            return 2 * bank + 1;
        if (find(path, "u_ram_lo") >= 0)
            return 2 * bank;
        return OTHER;
    endfunction

    function automatic void note_read(int unsigned macro, int unsigned address, real at_ns, real presented_ns,
                                      bit repeated, bit collision);
        access_t access;
        access.macro = macro;
        access.write = 0;
        access.repeated = repeated;
        access.collision = collision;
        access.address = address;
        access.at_ns = at_ns;
        access.presented_ns = presented_ns;
        accesses.push_back(access);
    endfunction

    function automatic void note_write(int unsigned macro, int unsigned address, real at_ns, bit collision);
        access_t access;
        access.macro = macro;
        access.write = 1;
        access.repeated = 0;
        access.collision = collision;
        access.address = address;
        access.at_ns = at_ns;
        access.presented_ns = at_ns;
        accesses.push_back(access);
    endfunction

endpackage
