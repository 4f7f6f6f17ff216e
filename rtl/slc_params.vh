// Strawberry-SLC build parameters

// Multiplier lanes per partition, 6 or 8
localparam integer LANES = 6;

// Slot and frame lengths in core cycles
localparam integer SLOT = 96 / LANES;
localparam integer FRAME = 8 * SLOT;

// Output delay in frames after the end of a block
localparam integer KFRAMES = (LANES == 8) ? 16 : 12;

// Output FIFO depth, 4 x (ceil(32 / SLOT) + 1)
localparam integer OUT_DEPTH = (LANES == 8) ? 16 : 12;
