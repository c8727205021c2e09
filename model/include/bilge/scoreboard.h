// Column invariants checked from the payloads and the far-end log
#pragma once

#include <cstdint>
#include <deque>
#include <string>
#include <vector>

#include "bilge/farend.h"
#include "bilge/receiver.h"

namespace bilge {

class Scoreboard {
public:
    Scoreboard(const FarEnd &farend, const char *source);

    int column(const ColumnOutput &output);
    int finish();
    void outage(unsigned lanes);    // the testbench took these lanes down
    void await_training();                 // start-up deadlines wait for the end of power-up training
    void training_done(unsigned lanes);    // start-up deadlines of these lanes count from now
    void training_failed(unsigned lanes);  // these lanes stay out of the link, as lanes that are down

    // What the last data column's logical lane carried beyond the far end's payload
    uint64_t lane_flips(int logical) const { return flips_[logical & 15]; }
    bool lane_vouched(int logical) const { return vouched_[logical & 15]; }

    uint64_t violations() const { return violations_; }
    uint64_t columns() const { return columns_; }
    uint64_t payload_checks() const { return payload_checks_; }
    const std::vector<uint64_t> &relock_columns() const { return relock_columns_; }
    bool quiet = false;
    const Receiver *reference = nullptr;

private:
    struct Watch {
        const Disturbance *disturbance;
        int phase;          // 0 not yet seen down, 1 down, 2 back
        bool late_reported;
        uint64_t deadline;  // the disturbance's, or counted from the end of power-up training
        bool training;      // start-up deadline not yet known, power-up training still running
    };

    static bool startup(const Disturbance &disturbance);
    bool excused(int lane, uint64_t column) const;
    void track(const ColumnOutput &output, uint64_t column, uint64_t now);
    void violation(uint64_t column, const std::string &text);

    const FarEnd &farend_;
    std::string source_;
    std::deque<Disturbance> outages_;
    std::vector<Watch> watches_;
    uint64_t flips_[16] = {};
    bool vouched_[16] = {};
    uint64_t violations_ = 0;
    uint64_t printed_ = 0;
    uint64_t columns_ = 0;
    uint64_t payload_checks_ = 0;
    std::vector<uint64_t> relock_columns_;

    bool previous_valid_ = false;
    uint64_t previous_column_ = 0;
    unsigned previous_width_ = 0;
    bool have_data_ = false;
    uint64_t last_data_ = 0;
};

} // namespace bilge
