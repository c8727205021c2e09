// Reference receiver: block lock, alignment, deskew and lane mapping, stepped on the core clock
#pragma once

#include <cstddef>
#include <cstdint>
#include <vector>

#include "bilge/lane_format.h"

namespace bilge {

enum Counter {
    SYNC_ERRORS, LOCK_LOSSES, BIP_ERRORS, MARKERS_CHECKED,
    MARKER_ERRORS, SEED_ERRORS, MAP_MISMATCHES, MISSING_BLOCKS, COUNTERS
};
enum LinkCounter { LINK_COLUMNS, SKIPS_DELETED, SKIPS_REPEATED, WIDTH_CHANGES, LINK_COUNTERS };
enum LaneState { DOWN = 0, LOCKED = 1, ALIGNED = 2 };
enum ColumnKind { KIND_DATA = 0, KIND_ORDERED_SET = 1, KIND_SKIP = 2, KIND_NO_LINK = 3 };

// Lane FIFO entry
struct LaneEntry {
    uint64_t payload = 0;    // descrambled data, or de-inverted ordered set
    bool control = false;
    bool error = false;
    bool ordered_set = false;     // valid ordered set
    unsigned kind = 0;            // 0 marker, 1 seed, 2 status/control, 3 skip
    bool aligned = false;
};

// One column slot of the aligner output
struct ColumnOutput {
    bool valid = false;
    unsigned kind = KIND_NO_LINK;
    unsigned width_code = 0;
    unsigned lane_valid = 0;
    unsigned lane_control = 0;
    uint64_t payload[16] = {};
    unsigned lane_status[16] = {};
    unsigned sequence = 0;
    unsigned metaframe = 0;
};

class LaneReceiver {
public:
    void push_bit(unsigned bit);
    void disable();
    LaneState state() const;

    // last delivered block
    bool delivered = false;
    LaneEntry entry;
    bool marker_seen = false;
    unsigned marker_sequence = 0;

    unsigned marker_lane = IDLE_LANE;    // fields of the last good marker
    unsigned marker_width = 0;
    unsigned confirmed_lane = 0;         // kept until two markers agree on new fields
    unsigned confirmed_width = 0;
    uint64_t counters[COUNTERS] = {};
    bool counting = true;    // the lane's link enable: events count only while it is high
    bool polarity_swapped() const { return polarity_; }

private:
    void take_block(Bits67 block);
    void deliver(Bits67 block);
    void clear();

    Bits67 shift_ = 0;
    unsigned count_ = 0;
    bool drop_next_ = false;

    bool polarity_ = false;    // kept through lock loss, cleared by disable
    bool locked_ = false;
    unsigned good_ = 0;
    unsigned window_ = 0;
    unsigned invalid_ = 0;

    bool position_known_ = false;
    unsigned column_ = 0;
    bool have_reference_ = false;
    unsigned reference_lane_ = 0, reference_width_ = 0, reference_sequence_ = 0;
    unsigned elapsed_ = 0;
    unsigned damaged_run_ = 0;
    bool markers_confirmed_ = false;

    Bip8 bip_;
    bool bip_running_ = false;
    unsigned bip_blocks_ = 0;

    Scrambler scrambler_{1};
    bool loaded_ = false;
    bool confirmed_ = false;
    unsigned seed_mismatches_ = 0;
};

// Capture words enter on core clock edges, and the deskew takes its decision
// on the slot phase where the RTL samples its FIFO fills.
class Receiver {
public:
    static constexpr unsigned SLOT_CYCLES = 8;
    static constexpr unsigned SNAPSHOT_PHASE = 3;    // slot phase of the fill snapshot
    static constexpr unsigned WORD_LATENCY = 5;      // core edges from a capture word to a visible FIFO write
    static constexpr unsigned START_FILL = 24;       // blocks written from the marker on, marker included
    static constexpr unsigned FILL_HIGH = 25;
    static constexpr unsigned FILL_LOW = 23;
    static constexpr unsigned FILL_LIMIT = 500;

    Receiver();

    void reset();                                        // core reset, counters included
    void word(int side, const uint16_t bits[8]);         // capture word of a side at this edge
    bool edge(const bool side_up[2], unsigned link_enable = 0xFFFFu);    // one core edge out of reset, true after a slot
    const ColumnOutput &output() const { return output_; }
    uint64_t edges() const { return edges_; }

    uint64_t counter(int lane, int which) const;
    uint64_t link_counter(int which) const { return link_counters_[which]; }
    const LaneReceiver &lane(int index) const { return lanes_[index]; }
    bool joined(int lane) const { return joined_[lane]; }
    unsigned logical(int lane) const { return number_[lane]; }
    bool link_up() const { return running_; }
    const std::vector<unsigned> &skip_fills() const { return skip_fills_; }

    // Columns the receiver emitted lately, for the scoreboard
    const ColumnOutput *recent(unsigned metaframe, unsigned sequence) const;

private:
    struct Pending {
        bool valid = false;
        unsigned target = 0;
        unsigned width_code = 0;
        unsigned lane = 0;
    };
    struct Doubt {
        bool valid = false;
        unsigned lane = 0;
        unsigned width_code = 0;
    };
    struct Word {
        uint64_t edge;
        int side;
        uint16_t bits[8];
    };

    void write_block(int lane);
    uint64_t fill(int lane) const { return (written_[lane] - read_[lane] - 1) & 1023u; }
    bool ready(int lane) const { return side_up_[lane / 8] && linked(lane) && lanes_[lane].state() == ALIGNED; }
    bool linked(int lane) const { return (link_enable_ >> lane) & 1u; }
    void leave(int lane);      // counted as a missing block
    void release(int lane);    // at the mapping's request, not counted
    bool start_link();
    bool joinable(int lane) const;
    bool confirmed_marker(int lane) const;
    void alignment_column();
    void join_lanes();
    void slot();

    LaneReceiver lanes_[16];
    bool side_up_[2] = {false, false};
    unsigned link_enable_ = 0xFFFFu;
    uint64_t edges_ = 0;
    std::vector<Word> words_;

    static constexpr unsigned DEPTH = 512;
    std::vector<LaneEntry> fifo_[16];
    uint64_t written_[16] = {};
    bool marker_recorded_[16] = {};
    uint64_t marker_address_[16] = {};
    unsigned recorded_sequence_[16] = {};

    bool running_ = false;
    bool counted_pending_ = false;
    unsigned column_ = 0;
    unsigned metaframe_ = 0;
    bool repeat_pending_ = false;
    bool joined_[16] = {};
    uint64_t read_[16] = {};
    unsigned number_[16];
    unsigned width_code_ = 4;
    Pending pending_[16];
    Pending link_pending_;     // kept when the announcing lanes leave
    Doubt doubt_[16];          // last valid marker that disagreed with the map
    uint64_t map_mismatches_[16] = {};
    uint64_t missing_[16] = {};
    uint64_t link_counters_[LINK_COUNTERS] = {};
    std::vector<unsigned> skip_fills_;
    ColumnOutput output_;
    std::vector<ColumnOutput> recent_;
    size_t recent_next_ = 0;
};

} // namespace bilge
