// Partition slot schedule

// Offsets count core cycles from the registered slot pulse (offset 0). A
// request offset is the cycle in which the request stands at the macro, so
// its request register is loaded one cycle earlier.

// Product lanes
// The lanes start when the first canceller round has its weights and the
// delayed samples of auxiliary beam 3.
localparam integer PAIRS = (LANES - 2) / 2;
localparam integer LANE_START = 6;

// Canceller weight reads, four requests
localparam integer WT_READ = 2;

// Sample buffer, two writes and two reads
localparam integer SB_WRITE = 1;
localparam integer SB_READ = 7;

// Copies that outlive the slot
localparam integer X_LOAD = 5;
localparam integer FLAG_LOAD = 8;

// Detector lane feeds
localparam integer DET_FEED = 2;

// Cross-covariance window of twelve accesses, after the last products
localparam integer CC_BASE = LANE_START + 4 * (6 / PAIRS) + 3;

// Slot tick line and tag stages
localparam integer TICKS = CC_BASE + 11;
localparam integer TAGS = (TICKS - 1) / SLOT + 1;

// Lane results
// Job pairs 0 to 3 form the canceller sums of time p / 2 (real part for even
// p), pairs 4 to 7 the cross-covariance sums of auxiliary beams 0 to 3. Pair
// p runs on lane pair p mod PAIRS in round p / PAIRS.
function integer pair_done;
    input integer pair;
    begin
        pair_done = LANE_START + 4 * (pair / PAIRS) + 7;
    end
endfunction

// Position of weight k in the canceller read order 2, 0, 3, 1
// Both halves of a canceller sum start at LANE_START, the upper half with
// weights 2 and 3, so weights 2 and 0 are read first.
function integer weight_position;
    input integer k;
    begin
        if (k == 2)
            weight_position = 0;
        else if (k == 0)
            weight_position = 1;
        else if (k == 3)
            weight_position = 2;
        else
            weight_position = 3;
    end
endfunction

// Output beat
localparam integer PO_LOAD = pair_done(3) + 1;
