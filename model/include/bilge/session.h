// Far end, reference receiver and scoreboard run together
#pragma once

#include <cstdint>
#include <memory>
#include <string>
#include <vector>

#include "bilge/farend.h"
#include "bilge/receiver.h"
#include "bilge/scenario.h"
#include "bilge/scoreboard.h"

namespace bilge {

// Far-end bits of one side as they left the wire, and the capture words taken from them
struct SideCapture {
    static constexpr uint64_t RING = 8192;
    std::vector<uint8_t> bits = std::vector<uint8_t>(RING);
    std::vector<double> time_ps = std::vector<double>(RING);
    uint64_t sent = 0;
    bool aligned = false;
    uint64_t position = 0;    // next bit that a capture word takes
};

class Session {
public:
    // Standalone runs emulate the capture sides with these figures, taken from the RTL
    static constexpr double CORE_PERIOD_PS = 1e6 / 60.0;
    static constexpr double CAPTURE_LATENCY_PS = 60000;
    static constexpr double RESTART_PS = 4.9e6;

    // A case whose events are delayed by whole metaframes keeps their phase, so that they fall after
    // the receiver's power-up training.
    bool open(const std::string &path, std::string &error, bool standalone, uint64_t delay_metaframes = 0);
    unsigned next_bits(int side);

    // One core edge as the testbench saw it, with each lane's link enable. Only the checked lanes of a
    // capture word are compared with the far end, because a lane whose tap samples on a transition or has
    // just moved takes bits of its own. Returns capture words that differ from the far end.
    int edge(bool core_reset, const bool side_up[2], const bool word_valid[2], const uint16_t words[2][8],
             unsigned link_enable = 0xFFFFu, unsigned checked_lanes = 0xFFFFu);
    void outage(unsigned lanes);

    // Bits by which a lane's sampled stream trails its side's far-end bits, from its launch delay
    void set_lane_lag(int lane, unsigned bits);

    Scenario scenario;
    std::unique_ptr<FarEnd> farend;
    std::unique_ptr<Receiver> receiver;
    std::unique_ptr<Scoreboard> scoreboard;

private:
    bool take_word(int side, const uint16_t word[8], unsigned checked);
    bool find_word(int side, const uint16_t word[8], unsigned checked);
    unsigned lane_bit(int side, uint64_t position, int lane) const;
    void standalone_edges();

    bool standalone_ = false;
    bool in_reset_ = false;
    SideCapture capture_[2];
    unsigned lane_lag_[2][8] = {};
    unsigned most_lag_[2] = {0, 0};
    double next_edge_ps_ = 0;
    bool side_up_[2] = {false, false};
    double side_back_ps_[2] = {0, 0};
    bool was_running_[2] = {true, true};
    std::vector<std::string> capture_errors_;
};

} // namespace bilge
