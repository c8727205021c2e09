#include "bilge/scoreboard.h"

#include <cinttypes>
#include <cstdio>

namespace bilge {

namespace {

constexpr uint64_t SLACK = 64;        // lane state runs ahead of the deskewed column
constexpr uint64_t PRINT_LIMIT = 200;

std::string place(uint64_t column)
{
    char text[64];
    std::snprintf(text, sizeof text, "column %" PRIu64 " (metaframe %" PRIu64 ", sequence %" PRIu64 ")", column,
                  column / COLUMNS_PER_METAFRAME, column % COLUMNS_PER_METAFRAME);
    return text;
}

unsigned expected_kind(uint64_t sequence)
{
    return sequence < 3 ? KIND_ORDERED_SET : sequence == 3 ? KIND_SKIP : KIND_DATA;
}

} // namespace

Scoreboard::Scoreboard(const FarEnd &farend, const char *source) : farend_(farend), source_(source)
{
    for (const Disturbance &disturbance : farend.log().disturbances)
        watches_.push_back({&disturbance, disturbance.start == 0 ? 1 : 0, false, disturbance.deadline, false});
}

bool Scoreboard::startup(const Disturbance &disturbance)
{
    return disturbance.start == 0 && disturbance.origin == 0 && disturbance.deadline != NEVER
           && disturbance.reason == "start-up";
}

void Scoreboard::await_training()
{
    for (Watch &watch : watches_)
        if (startup(*watch.disturbance)) {
            watch.training = true;
            watch.deadline = NEVER;
        }
}

// The link starts only after power-up training, so the start-up allowance runs from its end
void Scoreboard::training_done(unsigned lanes)
{
    uint64_t now = farend_.columns_sent();
    for (Watch &watch : watches_) {
        const Disturbance &disturbance = *watch.disturbance;
        if (watch.training && ((lanes >> disturbance.lane) & 1u)) {
            watch.training = false;
            watch.deadline = disturbance.deadline + now;
        }
    }
}

// A lane whose training fails never gets its link enable, so its start-up disturbance has no end
void Scoreboard::training_failed(unsigned lanes)
{
    for (Watch &watch : watches_)
        if (watch.training && ((lanes >> watch.disturbance->lane) & 1u)) {
            watch.training = false;
            watch.deadline = NEVER;
        }
}

void Scoreboard::outage(unsigned lanes)
{
    uint64_t now = farend_.columns_sent();
    for (int lane = 0; lane < 16; ++lane)
        if ((lanes >> lane) & 1u) {
            outages_.push_back({lane, now, now, now + 4096, NEVER, "reset by the testbench"});
            watches_.push_back({&outages_.back(), 0, false, now + 4096, false});
        }
}

void Scoreboard::violation(uint64_t column, const std::string &text)
{
    ++violations_;
    if (++printed_ <= PRINT_LIMIT)
        std::printf("scoreboard: %s: %s: %s\n", source_.c_str(), place(column).c_str(), text.c_str());
    else if (printed_ == PRINT_LIMIT + 1)
        std::printf("scoreboard: %s: further violations not printed\n", source_.c_str());
}

bool Scoreboard::excused(int lane, uint64_t column) const
{
    for (const Watch &watch : watches_)
        if (watch.disturbance->lane == lane && watch.phase < 2 && column + SLACK >= watch.disturbance->start)
            return true;
    return false;
}

// Follow each disturbed lane down and back up
void Scoreboard::track(const ColumnOutput &output, uint64_t column, uint64_t now)
{
    for (Watch &watch : watches_) {
        const Disturbance &disturbance = *watch.disturbance;
        if (watch.phase == 2 || column + SLACK < disturbance.start)
            continue;
        unsigned status = output.lane_status[disturbance.lane];
        bool up = output.valid && (status & 3u) == ALIGNED && (status & 8u) == 0;
        if (watch.phase == 0) {
            if (!up)
                watch.phase = 1;
            else if (column > disturbance.settle)
                watch.phase = 2;
        } else if (up && now >= disturbance.start) {
            watch.phase = 2;
            if (watch.deadline != NEVER && disturbance.origin > 0)
                relock_columns_.push_back(now > disturbance.origin ? now - disturbance.origin : 0);
        }
        if (watch.phase == 1 && watch.deadline != NEVER && now > watch.deadline && !watch.late_reported) {
            watch.late_reported = true;
            violation(column, "lane " + std::to_string(disturbance.lane) + " not back within 4,096 columns after "
                                  + disturbance.reason);
        }
    }
}

int Scoreboard::column(const ColumnOutput &output)
{
    uint64_t before = violations_;
    uint64_t now = farend_.columns_sent();

    if (!output.valid) {
        track(output, now, now);
        previous_valid_ = false;
        have_data_ = false;
        return int(violations_ - before);
    }
    ++columns_;

    // far-end column of this output
    uint64_t current = now / COLUMNS_PER_METAFRAME;
    uint64_t metaframe = current - ((current - output.metaframe) & 1023u);
    uint64_t column = metaframe * COLUMNS_PER_METAFRAME + output.sequence;
    track(output, column, now);

    if (output.kind != expected_kind(output.sequence))
        violation(column, "column kind " + std::to_string(output.kind) + " at this sequence");
    if (output.width_code > 4)
        violation(column, "invalid width code " + std::to_string(output.width_code));

    // column order, with one skip deleted or repeated
    if (previous_valid_) {
        uint64_t next = previous_column_ + 1;
        bool repeat = previous_column_ % COLUMNS_PER_METAFRAME == 3 && column == previous_column_;
        bool deleted = previous_column_ % COLUMNS_PER_METAFRAME == 2 && column == previous_column_ + 2;
        if (column != next && !repeat && !deleted)
            violation(column, "follows " + place(previous_column_));
        if (output.width_code != previous_width_ && output.sequence != 0)
            violation(column, "width changed away from an alignment column");
    }
    previous_valid_ = true;
    previous_column_ = column;
    previous_width_ = output.width_code;

    // width against the far end
    const LinkSetting &setting = farend_.log().setting_at(column);
    if (output.width_code != setting.width_code)
        violation(column, "width code " + std::to_string(output.width_code) + " but the far end sends "
                              + std::to_string(setting.width_code));

    if (output.kind != KIND_DATA)
        return int(violations_ - before);

    // payload of every logical lane
    uint64_t data_column = metaframe * DATA_COLUMNS_PER_METAFRAME + output.sequence - 4;
    unsigned lanes = width_lanes(output.width_code);
    int physical_of[16];
    for (int logical = 0; logical < 16; ++logical)
        physical_of[logical] = -1;
    for (int lane = 0; lane < 16; ++lane)
        if (setting.number[lane] < 16)
            physical_of[setting.number[lane]] = lane;

    bool column_seen = false;
    uint32_t column_carried = 0;
    bool mixed = false;
    const ColumnOutput *predicted = reference ? reference->recent(output.metaframe, output.sequence) : nullptr;
    for (unsigned logical = 0; logical < 16; ++logical) {
        flips_[logical] = 0;
        vouched_[logical] = false;
        bool valid = (output.lane_valid >> logical) & 1u;
        if (logical >= lanes) {
            if (valid)
                violation(column, "logical lane " + std::to_string(logical) + " valid outside the width");
            continue;
        }
        int physical = physical_of[logical];
        bool window = physical < 0 || excused(physical, column);
        if (!valid) {
            if (!window)
                violation(column, "logical lane " + std::to_string(logical) + " (physical "
                                      + std::to_string(physical) + ") missing");
            continue;
        }
        ++payload_checks_;
        uint64_t payload = output.payload[logical];
        uint64_t expected = data_payload(data_column, logical, output.width_code);
        bool control = (output.lane_control >> logical) & 1u;
        bool flagged = physical >= 0 && (output.lane_status[physical] & 4u) != 0;

        // Flips on the wire pass the additive descrambler unchanged, and a flipped invert
        // bit complements the payload. A data sync turned into control sync is read raw.
        Bits67 mask = physical < 0 ? 0 : farend_.log().flipped(column, physical);
        unsigned sync = 2u ^ unsigned(mask & 3u);
        bool sync_valid = sync == 1u || sync == 2u;
        uint64_t flips = uint64_t(mask >> 3) ^ ((mask >> 2) & 1u ? ~uint64_t(0) : 0);
        flips_[logical] = flips;
        bool matches = sync == 1u ? control : !control && payload == (expected ^ flips);
        bool reference_matches = predicted && ((predicted->lane_valid >> logical) & 1u)
                                 && ((predicted->lane_control >> logical) & 1u) == control
                                 && predicted->payload[logical] == payload;

        if (window) {
            // A disturbed lane carries the far end's word, the reference receiver's block or an error flag
            vouched_[logical] = sync == 1u || !matches;
            if (!matches && !flagged && !reference_matches)
                violation(column, "logical lane " + std::to_string(logical) + " of disturbed physical lane "
                                      + std::to_string(physical) + " carries an unflagged block that the reference "
                                      + "receiver did not read");
            continue;
        }
        if (!sync_valid && !flagged)
            violation(column, "logical lane " + std::to_string(logical) + " invalid sync header not flagged");
        if (sync == 1u) {
            vouched_[logical] = true;
            if (!control)
                violation(column, "logical lane " + std::to_string(logical) + " control sync read as data");
            continue;
        }
        if (mask == 0) {
            if (column_seen && payload_column(payload) != column_carried)
                mixed = true;
            column_seen = true;
            column_carried = payload_column(payload);
        }
        if (matches)
            continue;
        char text[200];
        std::snprintf(text, sizeof text,
                      "logical lane %u payload %016" PRIx64 " expected %016" PRIx64
                      " (carries column %u lane %u width code %u)",
                      logical, payload, expected ^ flips, payload_column(payload), payload_lane(payload),
                      payload_width_code(payload));
        violation(column, text);
    }
    if (mixed)
        violation(column, "column mixes blocks of different alignment columns");

    // payload column advances by one per data column
    if (have_data_ && data_column != last_data_ + 1)
        violation(column, "data column " + std::to_string(data_column) + " follows "
                              + std::to_string(last_data_));
    have_data_ = true;
    last_data_ = data_column;
    return int(violations_ - before);
}

int Scoreboard::finish()
{
    uint64_t before = violations_;
    uint64_t now = farend_.columns_sent();
    if (columns_ == 0)
        violation(now, "no column was ever valid");
    if (!previous_valid_)
        violation(now, "link is down at the end");
    for (Watch &watch : watches_) {
        const Disturbance &disturbance = *watch.disturbance;
        if (watch.training) {
            violation(now, "lane " + std::to_string(disturbance.lane) + " never ended its power-up training");
            continue;
        }
        if (watch.phase != 1 || watch.deadline == NEVER || watch.late_reported)
            continue;
        if (now > watch.deadline)
            violation(now, "lane " + std::to_string(disturbance.lane) + " not back within 4,096 columns after "
                               + disturbance.reason);
        else
            violation(now, "run ended before lane " + std::to_string(disturbance.lane) + " was due back after "
                               + disturbance.reason);
    }
    return int(violations_ - before);
}

} // namespace bilge
