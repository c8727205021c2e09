// Far-end transmitter, wire impairments and the log the scoreboard reads
#pragma once

#include <cstdint>
#include <string>
#include <unordered_map>
#include <vector>

#include "bilge/lane_format.h"
#include "bilge/scenario.h"

namespace bilge {

constexpr double NOMINAL_BIT_PERIOD_PS = 1e12 / 502.5e6;
constexpr uint64_t NEVER = ~uint64_t(0);

// Width and lane numbers in force from a marker column on
struct LinkSetting {
    uint64_t column;
    unsigned width_code;
    unsigned number[16];
};

// A lane that may be missing from the output for a while
struct Disturbance {
    int lane;
    uint64_t start;       // far-end column where the lane was disturbed
    uint64_t origin;      // far-end column that relock time is measured from
    uint64_t deadline;    // far-end column by which it must be back, NEVER for none
    uint64_t settle;      // far-end column after which a lane never seen down counts as unharmed
    std::string reason;
};

struct FarEndLog {
    std::vector<LinkSetting> settings;
    std::vector<Disturbance> disturbances;
    std::unordered_map<uint64_t, Bits67> flips;    // bits flipped on the wire, by column * 16 + lane
    std::vector<std::string> notes;

    const LinkSetting &setting_at(uint64_t column) const;
    Bits67 flipped(uint64_t column, int lane) const
    {
        auto found = flips.find(column * 16 + uint64_t(lane));
        return found == flips.end() ? 0 : found->second;
    }
};

class Transmitter {
public:
    Transmitter(const Scenario &scenario, FarEndLog &log);
    void generate(Bits67 blocks[16]);     // next column on all lanes
    void apply(const ScenarioEvent &event);    // an event due at the next column generated
    uint64_t column() const { return column_; }
    unsigned inverted_blocks(int lane) const { return inverted_[lane]; }

    // The host's own width requests: narrow to the other side's eight lanes, and widen to sixteen lanes
    // no sooner than a given column
    void narrow_off(int side);
    void widen_from(uint64_t column);

private:
    struct Request {
        uint64_t column;
        unsigned width_code;
        std::vector<int> order;
        bool side_loss;
        int line;
        uint64_t not_before = 0;
    };
    struct Burst {
        int lane;
        uint64_t start;    // lane stream bit
        uint64_t length;
        uint64_t random;
    };

    void take_events();
    void announce(unsigned metaframe);
    uint64_t next_random(uint64_t &state);

    const Scenario &scenario_;
    FarEndLog &log_;
    size_t next_event_ = 0;
    uint64_t column_ = 0;

    Scrambler scrambler_[16];
    DisparityEncoder encoder_[16];
    Bip8 bip_[16];
    unsigned width_code_ = 4;
    unsigned number_[16];
    unsigned inverted_[16] = {};

    bool pending_ = false;
    uint64_t target_metaframe_ = 0;
    unsigned pending_width_ = 0;
    unsigned pending_number_[16];

    bool side_up_[2] = {true, true};
    uint64_t returned_[2] = {0, 0};
    bool returned_ever_[2] = {false, false};
    std::vector<Request> requests_;
    std::vector<ScenarioEvent> flips_;
    std::vector<Burst> bursts_;
    int fake_marker_[16];
    unsigned fake_lane_[16], fake_width_[16];
};

// Bit streams of both sides on one far-end time base
class FarEnd {
public:
    explicit FarEnd(const Scenario &scenario);

    unsigned next_bits(int side);
    bool side_running(int side) const;
    double bit_period_ps() const { return period_ps_; }
    uint64_t bit_time() const { return counter_[0] > counter_[1] ? counter_[0] : counter_[1]; }
    uint64_t columns_sent() const { return bit_time() / BLOCK_BITS; }
    double time_ps() const { return time_ps_; }
    const FarEndLog &log() const { return log_; }
    const Transmitter &transmitter() const { return transmitter_; }
    Transmitter &transmitter() { return transmitter_; }

    // A slip, flip, burst or clock stop of a sweep_at line, placed just ahead of the bits already sent.
    // Returns the far-end column where it takes effect.
    uint64_t inject(ScenarioEvent event);

private:
    struct Wire {
        int64_t delay = 0;
        int64_t position = 0;    // lane stream bit of the next bit, negative before the lane starts
        uint64_t column = NEVER;
        Bits67 block = 0;
        unsigned polarity = 0;
    };
    struct Stop {
        uint64_t begin, end;
    };

    const Bits67 &block(uint64_t column, int lane);
    unsigned wire_bit(Wire &wire, int lane);
    void advance_time();
    double ppm_at(uint64_t column) const;

    const Scenario &scenario_;
    FarEndLog log_;
    Transmitter transmitter_;

    static constexpr unsigned RING = 128;
    Bits67 ring_[RING][16];
    uint64_t generated_ = 0;

    Wire wire_[16];
    uint64_t counter_[2] = {0, 0};
    std::vector<Stop> stops_[2];
    std::vector<ScenarioEvent> slips_[2];
    size_t next_slip_[2] = {0, 0};
    std::vector<ScenarioEvent> rate_events_;
    size_t next_rate_ = 0;

    uint64_t time_bits_ = 0;
    double time_ps_ = 0;
    double period_ps_ = NOMINAL_BIT_PERIOD_PS;
    double ppm_ = 0;
};

} // namespace bilge
