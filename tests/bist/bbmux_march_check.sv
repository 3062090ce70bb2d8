// March C- order at the SRAM macros' functional ports during the bench's BIST runs, bound beside the bench

package bbmux_march_pkg;

    localparam int MACROS   = 10;
    localparam int ELEMENTS = 6;
    localparam int HISTORY  = 64;
    localparam int PENDING  = 4;

    typedef enum logic [3:0] {
        OP_NONE,
        OP_READ,
        OP_WRITE0,
        OP_WRITE1,
        OP_WRITE_WORD,
        OP_WRITE_MASKED,
        OP_WRITE_READ,
        OP_WRONG_PORT,
        OP_BIST_PORT,
        OP_UNKNOWN
    } op_kind_t;

    typedef struct packed {
        op_kind_t    kind;
        logic [15:0] addr;
        longint      stamp;
    } access_t;

    // checkers, one a macro
    int      words [MACROS];
    int      checkers [MACROS];
    string   stray_paths [$];

    // each macro's place in its run
    int      element [MACROS];
    int      position [MACROS];
    int      phase [MACROS];
    bit      broken [MACROS];
    int      operations [MACROS];
    longint  first_stamp [MACROS];
    longint  last_stamp [MACROS];
    int      early_reads [MACROS];
    longint  early_last [MACROS];
    int      late_accesses [MACROS];
    longint  late_first [MACROS];

    // accesses seen before the window opened, and those of the current edge
    access_t history [MACROS][HISTORY];
    int      history_oldest [MACROS];
    int      history_count [MACROS];
    access_t pending [MACROS][PENDING];
    int      pending_count [MACROS];

    bit      window;
    longint  window_start;

    function automatic string macro_name(int m);
        if (m < 8) return $sformatf("packet macro %0d", m);
        return $sformatf("metadata macro %0d", m - 8);
    endfunction

    function automatic string element_name(int e);
        case (e)
            0:       return "up: w0";
            1:       return "up: r0 w1";
            2:       return "up: r1 w0";
            3:       return "down: r0 w1";
            4:       return "down: r1 w0";
            default: return "up: r0";
        endcase
    endfunction

    function automatic string access_text(access_t a);
        string where;
        where = $sformatf(" at 0x%03h", a.addr);
        case (a.kind)
            OP_READ:         return {"read", where};
            OP_WRITE0:       return {"write of all zeros", where};
            OP_WRITE1:       return {"write of all ones", where};
            OP_WRITE_WORD:   return {"write of a mixed word", where};
            OP_WRITE_MASKED: return {"write under a bit mask", where};
            OP_WRITE_READ:   return {"write with read enable", where};
            OP_WRONG_PORT:   return {"access on the wrong port", where};
            OP_BIST_PORT:    return "BIST port enabled";
            OP_UNKNOWN:      return "access with unknown controls or address";
            default:         return "no access";
        endcase
    endfunction

    // first row: packet macros 0 to 3 and metadata macro 0
    function automatic int row_of(int m);
        return (m < 4 || m == 8) ? 0 : 1;
    endfunction

    // the instance path names its macro in both the RTL and the flat netlist
    function automatic int macro_number(string path);
        string buffer_key;
        string meta_key;
        int    digit;
        buffer_key = "u_buffer.g_macro[";
        meta_key = "u_meta.g_macro[";
        for (int i = 0; i < path.len(); i++) begin
            if (i + buffer_key.len() < path.len() && path.substr(i, i + buffer_key.len() - 1) == buffer_key) begin
                digit = path.getc(i + buffer_key.len()) - "0";
                return (digit >= 0 && digit < 8) ? digit : -1;
            end
            if (i + meta_key.len() < path.len() && path.substr(i, i + meta_key.len() - 1) == meta_key) begin
                digit = path.getc(i + meta_key.len()) - "0";
                return (digit >= 0 && digit < 2) ? 8 + digit : -1;
            end
        end
        return -1;
    endfunction

    function automatic int register_checker(string path, int size);
        int m;
        m = macro_number(path);
        if (m < 0) begin
            stray_paths.push_back(path);
            return -1;
        end
        checkers[m]++;
        words[m] = size;
        return m;
    endfunction

    function automatic op_kind_t expected_kind(int e, int p);
        if (e > 0 && p == 0) return OP_READ;
        return (e == 1 || e == 3) ? OP_WRITE1 : OP_WRITE0;
    endfunction

    function automatic int expected_addr(int m);
        return (element[m] == 3 || element[m] == 4) ? words[m] - 1 - position[m] : position[m];
    endfunction

    function automatic access_t expected_access(int m);
        access_t a;
        a.kind = expected_kind(element[m], phase[m]);
        a.addr = 16'(expected_addr(m));
        a.stamp = 0;
        return a;
    endfunction

    function automatic bit is_expected(int m, access_t a);
        access_t e;
        if (broken[m] || element[m] >= ELEMENTS) return 0;
        e = expected_access(m);
        return a.kind == e.kind && a.addr == e.addr;
    endfunction

    function automatic void advance(int m);
        phase[m]++;
        if (phase[m] == ((element[m] == 0 || element[m] == ELEMENTS - 1) ? 1 : 2)) begin
            phase[m] = 0;
            position[m]++;
            if (position[m] == words[m]) begin
                position[m] = 0;
                element[m]++;
            end
        end
    endfunction

    // one access of the run, against the next March C- operation of its macro
    function automatic string judge(int m, access_t a);
        access_t e;
        if (broken[m]) return "";

        // After its last element a macro must stay quiet while the run goes on, which
        // only the close can tell, so the first such access is kept for it.
        if (element[m] >= ELEMENTS) begin
            if (late_accesses[m] == 0) late_first[m] = a.stamp;
            late_accesses[m]++;
            return "";
        end

        // Reads ahead of the first element belong to the datapath if they come no later
        // than the run's first operation on any macro, which the close checks.
        if (operations[m] == 0 && a.kind == OP_READ) begin
            early_reads[m]++;
            early_last[m] = a.stamp;
            return "";
        end

        e = expected_access(m);
        if (a.kind != e.kind || a.addr != e.addr) begin
            broken[m] = 1;
            return $sformatf("March C- %s: %s in cycle %0d, expected %s (element %0d, %s, operation %0d of the run)",
                             macro_name(m), access_text(a), a.stamp, access_text(e), element[m] + 1,
                             element_name(element[m]), operations[m] + 1);
        end
        if (operations[m] == 0) first_stamp[m] = a.stamp;
        last_stamp[m] = a.stamp;
        operations[m]++;
        advance(m);
        return "";
    endfunction

    // The two ports of a metadata macro can act at one edge. Such a pair is judged read
    // first when both name one address, as the macro returns the old word then, and
    // otherwise in the order that the run expects, since the two commute.
    function automatic string flush(int m);
        string message;
        access_t swap;
        message = "";
        if (pending_count[m] == 2) begin
            if (pending[m][0].addr == pending[m][1].addr) begin
                if (pending[m][1].kind == OP_READ && pending[m][0].kind != OP_READ) begin
                    swap = pending[m][0];
                    pending[m][0] = pending[m][1];
                    pending[m][1] = swap;
                end
            end else if (!is_expected(m, pending[m][0]) && is_expected(m, pending[m][1])) begin
                swap = pending[m][0];
                pending[m][0] = pending[m][1];
                pending[m][1] = swap;
            end
        end
        for (int k = 0; k < pending_count[m]; k++) begin
            string result;
            result = judge(m, pending[m][k]);
            if (message == "") message = result;
        end
        pending_count[m] = 0;
        return message;
    endfunction

    function automatic string queue_access(int m, access_t a);
        string message;
        message = "";
        if (pending_count[m] > 0 && pending[m][0].stamp != a.stamp) message = flush(m);
        if (pending_count[m] == PENDING) begin
            if (!broken[m]) begin
                broken[m] = 1;
                if (message == "")
                    message = $sformatf("March C- %s: more than %0d accesses in cycle %0d", macro_name(m), PENDING, a.stamp);
            end
            return message;
        end
        pending[m][pending_count[m]] = a;
        pending_count[m]++;
        return message;
    endfunction

    // every access at a macro's functional ports comes here
    function automatic string take(int m, access_t a);
        if (m < 0) return "";
        if (window) return queue_access(m, a);
        if (history_count[m] == HISTORY) begin
            history[m][history_oldest[m]] = a;
            history_oldest[m] = (history_oldest[m] + 1) % HISTORY;
        end else begin
            history[m][(history_oldest[m] + history_count[m]) % HISTORY] = a;
            history_count[m]++;
        end
        return "";
    endfunction

    // A run opens at the SPI edge that loaded its start, which lies before the bench's own
    // flag rises, so the accesses kept since that edge are judged first.
    function automatic void open_window(longint start, ref string messages [$]);
        window_start = start;
        for (int m = 0; m < MACROS; m++) begin
            if (checkers[m] != 1)
                messages.push_back($sformatf("March C- %s: %0d checkers bound, expected one", macro_name(m), checkers[m]));
            else if (words[m] != (m < 8 ? 1024 : 256))
                messages.push_back($sformatf("March C- %s: %0d words, expected %0d", macro_name(m), words[m], m < 8 ? 1024 : 256));
        end
        foreach (stray_paths[k]) messages.push_back($sformatf("March C- checker on an SRAM of no known macro: %s", stray_paths[k]));

        for (int m = 0; m < MACROS; m++) begin
            element[m] = 0;
            position[m] = 0;
            phase[m] = 0;
            broken[m] = 0;
            operations[m] = 0;
            first_stamp[m] = -1;
            last_stamp[m] = -1;
            early_reads[m] = 0;
            early_last[m] = -1;
            late_accesses[m] = 0;
            late_first[m] = -1;
            pending_count[m] = 0;
        end
        window = 1;

        for (int m = 0; m < MACROS; m++) begin
            if (history_count[m] == HISTORY && history[m][history_oldest[m]].stamp >= start)
                messages.push_back($sformatf("March C- %s: more than %0d accesses between the start's SPI edge (cycle %0d) and the bench's flag",
                                             macro_name(m), HISTORY, start));
            for (int k = 0; k < history_count[m]; k++) begin
                access_t kept;
                kept = history[m][(history_oldest[m] + k) % HISTORY];
                if (kept.stamp >= start) begin
                    string result;
                    result = queue_access(m, kept);
                    if (result != "") messages.push_back(result);
                end
            end
            history_oldest[m] = 0;
            history_count[m] = 0;
        end
    endfunction

    // every macro complete, rows in order, and the datapath quiet from the run's start to its end
    function automatic void close_window(ref string messages [$], ref string summaries [$]);
        longint run_first;
        longint run_last;
        longint row_last;
        int      row_last_macro;

        for (int m = 0; m < MACROS; m++) begin
            string result;
            result = flush(m);
            if (result != "") messages.push_back(result);
        end
        window = 0;

        run_first = -1;
        run_last = -1;
        row_last = -1;
        row_last_macro = 0;
        for (int m = 0; m < MACROS; m++) begin
            if (operations[m] == 0) continue;
            if (run_first < 0 || first_stamp[m] < run_first) run_first = first_stamp[m];
            if (last_stamp[m] > run_last) run_last = last_stamp[m];
            if (row_of(m) == 0 && last_stamp[m] > row_last) begin
                row_last = last_stamp[m];
                row_last_macro = m;
            end
        end

        for (int m = 0; m < MACROS; m++) begin
            int total;
            bit good;
            total = 10 * words[m];
            good = !broken[m];
            if (!broken[m] && element[m] < ELEMENTS) begin
                good = 0;
                if (operations[m] == 0)
                    messages.push_back($sformatf("March C- %s: no March C- operation in the BIST run from cycle %0d",
                                                 macro_name(m), window_start));
                else
                    messages.push_back($sformatf("March C- %s: run incomplete, %0d of %0d operations, stopped in element %0d (%s) at address 0x%03h",
                                                 macro_name(m), operations[m], total, element[m] + 1,
                                                 element_name(element[m]), expected_addr(m)));
            end
            if (early_reads[m] > 0 && (run_first < 0 || early_last[m] > run_first)) begin
                good = 0;
                messages.push_back($sformatf("March C- %s: read in cycle %0d ahead of its first element, after the run began in cycle %0d",
                                             macro_name(m), early_last[m], run_first));
            end
            if (late_accesses[m] > 0 && late_first[m] <= run_last) begin
                good = 0;
                messages.push_back($sformatf("March C- %s: access in cycle %0d after its last element, while the run went on to cycle %0d",
                                             macro_name(m), late_first[m], run_last));
            end
            if (row_of(m) == 1 && operations[m] > 0 && first_stamp[m] < row_last) begin
                good = 0;
                messages.push_back($sformatf("March C- %s: first operation in cycle %0d, before the first row's last one in cycle %0d on %s",
                                             macro_name(m), first_stamp[m], row_last, macro_name(row_last_macro)));
            end
            if (good) begin
                string extra;
                extra = "";
                if (early_reads[m] > 0) extra = $sformatf(", %0d datapath read%s before it", early_reads[m], early_reads[m] > 1 ? "s" : "");
                if (late_accesses[m] > 0) extra = {extra, $sformatf(", %0d datapath access%s after the run", late_accesses[m], late_accesses[m] > 1 ? "es" : "")};
                summaries.push_back($sformatf("March C- %s: pass, %0d operations in cycles %0d to %0d%s", macro_name(m), total,
                                              first_stamp[m], last_stamp[m], extra));
            end
        end
    endfunction

endpackage

// one per macro, on its functional ports
module bbmux_march_check #(
    parameter int ADDR_BITS = 10,
    parameter int DATA_BITS = 64,
    parameter bit TWO_PORT  = 0
) (
    input logic                 a_clk,
    input logic                 a_men,
    input logic                 a_wen,
    input logic                 a_ren,
    input logic [ADDR_BITS-1:0] a_addr,
    input logic [DATA_BITS-1:0] a_din,
    input logic [DATA_BITS-1:0] a_bm,
    input logic                 a_bist_en,
    input logic                 b_clk,
    input logic                 b_men,
    input logic                 b_wen,
    input logic                 b_ren,
    input logic [ADDR_BITS-1:0] b_addr,
    input logic [DATA_BITS-1:0] b_din,
    input logic [DATA_BITS-1:0] b_bm,
    input logic                 b_bist_en
);

    import bbmux_march_pkg::*;

    int macro = -1;

    initial macro = register_checker($sformatf("%m"), 1 << ADDR_BITS);

    // Port A writes and port B reads on a two-port macro.
    function automatic access_t classify(bit port_b, logic men, logic wen, logic ren, logic [ADDR_BITS-1:0] addr,
                                         logic [DATA_BITS-1:0] din, logic [DATA_BITS-1:0] bm, logic bist_en);
        access_t a;
        a.stamp = bbmux_tb.cyc;
        a.addr = 16'(addr);
        if (bist_en !== 1'b0) a.kind = OP_BIST_PORT;
        else if (men === 1'b0 || (wen === 1'b0 && ren === 1'b0)) a.kind = OP_NONE;
        else if ($isunknown({men, wen, ren, addr})) a.kind = OP_UNKNOWN;
        else if (wen && ren) a.kind = OP_WRITE_READ;
        else if (TWO_PORT && (port_b ? wen : ren)) a.kind = OP_WRONG_PORT;
        else if (ren) a.kind = OP_READ;
        else if (bm !== '1) a.kind = OP_WRITE_MASKED;
        else if (din === '0) a.kind = OP_WRITE0;
        else if (din === '1) a.kind = OP_WRITE1;
        else a.kind = OP_WRITE_WORD;
        return a;
    endfunction

    task automatic sample(bit port_b, logic men, logic wen, logic ren, logic [ADDR_BITS-1:0] addr,
                          logic [DATA_BITS-1:0] din, logic [DATA_BITS-1:0] bm, logic bist_en);
        access_t a;
        string   message;
        a = classify(port_b, men, wen, ren, addr, din, bm, bist_en);
        if (a.kind == OP_NONE) return;
        message = take(macro, a);
        if (message != "") bbmux_tb.fail(message);
    endtask

    always @(posedge a_clk) sample(0, a_men, a_wen, a_ren, a_addr, a_din, a_bm, a_bist_en);

    if (TWO_PORT) begin : g_port_b
        always @(posedge b_clk) sample(1, b_men, b_wen, b_ren, b_addr, b_din, b_bm, b_bist_en);
    end

endmodule

// opens and closes the runs on the bench's BIST flag
module bbmux_march_window;

    import bbmux_march_pkg::*;

    task automatic report(string lines [$]);
        foreach (lines[k]) bbmux_tb.fail(lines[k]);
    endtask

    string messages [$];
    string summaries [$];

    always @(posedge bbmux_tb.bist_busy_m) begin
        messages.delete();
        open_window(bbmux_tb.spi_last_edge_cyc, messages);
        report(messages);
    end

    always @(negedge bbmux_tb.bist_busy_m) begin
        messages.delete();
        summaries.delete();
        if (window) begin
            close_window(messages, summaries);
            foreach (summaries[k]) $display("%s", summaries[k]);
            report(messages);
        end
    end

endmodule

bind RM_IHPSG13_1P_1024x64_c2_bm_bist bbmux_march_check #(
    .ADDR_BITS (10),
    .DATA_BITS (64),
    .TWO_PORT  (0)
) u_march_check (
    .a_clk     (A_CLK),
    .a_men     (A_MEN),
    .a_wen     (A_WEN),
    .a_ren     (A_REN),
    .a_addr    (A_ADDR),
    .a_din     (A_DIN),
    .a_bm      (A_BM),
    .a_bist_en (A_BIST_EN),
    .b_clk     (1'b0),
    .b_men     (1'b0),
    .b_wen     (1'b0),
    .b_ren     (1'b0),
    .b_addr    (10'd0),
    .b_din     (64'd0),
    .b_bm      (64'd0),
    .b_bist_en (1'b0)
);

bind RM_IHPSG13_2P_256x32_c2_bm_bist bbmux_march_check #(
    .ADDR_BITS (8),
    .DATA_BITS (32),
    .TWO_PORT  (1)
) u_march_check (
    .a_clk     (A_CLK),
    .a_men     (A_MEN),
    .a_wen     (A_WEN),
    .a_ren     (A_REN),
    .a_addr    (A_ADDR),
    .a_din     (A_DIN),
    .a_bm      (A_BM),
    .a_bist_en (A_BIST_EN),
    .b_clk     (B_CLK),
    .b_men     (B_MEN),
    .b_wen     (B_WEN),
    .b_ren     (B_REN),
    .b_addr    (B_ADDR),
    .b_din     (B_DIN),
    .b_bm      (B_BM),
    .b_bist_en (B_BIST_EN)
);

bind bbmux_tb bbmux_march_window u_march_window ();
