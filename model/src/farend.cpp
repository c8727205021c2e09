#include "bilge/farend.h"

#include <algorithm>
#include <cstdio>
#include <cstdlib>

namespace bilge {

const LinkSetting &FarEndLog::setting_at(uint64_t column) const
{
    auto after = std::upper_bound(settings.begin(), settings.end(), column,
                                  [](uint64_t value, const LinkSetting &setting) { return value < setting.column; });
    return after == settings.begin() ? settings.front() : *(after - 1);
}

// Transmitter

Transmitter::Transmitter(const Scenario &scenario, FarEndLog &log)
    : scenario_(scenario), log_(log),
      scrambler_{Scrambler(scenario.scrambler[0]), Scrambler(scenario.scrambler[1]), Scrambler(scenario.scrambler[2]),
                 Scrambler(scenario.scrambler[3]), Scrambler(scenario.scrambler[4]), Scrambler(scenario.scrambler[5]),
                 Scrambler(scenario.scrambler[6]), Scrambler(scenario.scrambler[7]), Scrambler(scenario.scrambler[8]),
                 Scrambler(scenario.scrambler[9]), Scrambler(scenario.scrambler[10]), Scrambler(scenario.scrambler[11]),
                 Scrambler(scenario.scrambler[12]), Scrambler(scenario.scrambler[13]),
                 Scrambler(scenario.scrambler[14]), Scrambler(scenario.scrambler[15])}
{
    LinkSetting first{0, 4, {}};
    for (int lane = 0; lane < 16; ++lane) {
        number_[lane] = unsigned(lane);
        first.number[lane] = unsigned(lane);
        fake_marker_[lane] = 0;
    }
    log_.settings.push_back(first);
}

uint64_t Transmitter::next_random(uint64_t &state)
{
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
}

void Transmitter::take_events()
{
    const std::vector<ScenarioEvent> &events = scenario_.events;
    for (; next_event_ < events.size() && events[next_event_].column <= column_; ++next_event_)
        apply(events[next_event_]);
}

void Transmitter::apply(const ScenarioEvent &event)
{
    switch (event.action) {
    case Action::Flip:
        flips_.push_back(event);
        break;
    case Action::Burst:
        bursts_.push_back({event.lane, event.column * BLOCK_BITS + event.bit, event.length,
                           scenario_.seed * 0x9E3779B97F4A7C15ull + uint64_t(event.line) * 0xD1B54A32D192ED03ull
                               + 1});
        break;
    case Action::Stop: {
        side_up_[event.side] = false;
        std::vector<int> order;
        for (int lane = 0; lane < 8; ++lane)
            order.push_back((1 - event.side) * 8 + lane);
        requests_.push_back({event.column, 3, order, true, event.line});
        break;
    }
    case Action::Start:
        side_up_[event.side] = true;
        returned_[event.side] = event.column;
        returned_ever_[event.side] = true;
        break;
    case Action::Width:
        requests_.push_back({event.column, event.width_code, event.order, false, event.line});
        break;
    case Action::Marker:
        fake_marker_[event.lane] = 1;
        fake_lane_[event.lane] = event.lane_number;
        fake_width_[event.lane] = event.width_code;
        break;
    default:
        break;
    }
}

void Transmitter::narrow_off(int side)
{
    std::vector<int> order;
    bool narrow = width_code_ == 3;
    for (int lane = 0; lane < 8; ++lane) {
        order.push_back((1 - side) * 8 + lane);
        narrow = narrow && number_[order.back()] == unsigned(lane);
    }
    if (!narrow || pending_ || !requests_.empty())
        requests_.push_back({column_, 3, order, false, 0});
}

void Transmitter::widen_from(uint64_t column)
{
    for (const Request &request : requests_)
        if (request.width_code == 4 && request.order.empty() && !request.side_loss)
            return;
    requests_.push_back({column_, 4, {}, false, 0, column});
}

void Transmitter::announce(unsigned metaframe)
{
    while (!requests_.empty()) {
        Request request = requests_.front();
        if (column_ < request.not_before)
            return;
        // the host's widening when the link is already at sixteen lanes in order
        if (request.not_before > 0 && width_code_ == 4) {
            bool same = true;
            for (int lane = 0; lane < 16; ++lane)
                same = same && number_[lane] == unsigned(lane);
            if (same) {
                requests_.erase(requests_.begin());
                continue;
            }
        }

        // hold a wider link back for 4,096 columns after a side returns
        if (!request.side_loss) {
            bool recent = false;
            for (int side = 0; side < 2; ++side)
                if (returned_ever_[side] && column_ < returned_[side] + 4096)
                    recent = true;
            if (recent)
                return;
        }
        requests_.erase(requests_.begin());

        unsigned lanes = width_lanes(request.width_code);
        std::vector<int> order = request.order;
        if (order.empty()) {
            for (int lane = 0; lane < 16 && order.size() < lanes; ++lane)
                if (side_up_[lane / 8])
                    order.push_back(lane);
            if (order.size() < lanes) {
                log_.notes.push_back("line " + std::to_string(request.line) + ": not enough running lanes for width "
                                     + std::to_string(lanes) + ", request dropped");
                continue;
            }
        }
        if (request.side_loss) {
            int lost = order[0] < 8 ? 1 : 0;
            bool touched = false;
            for (int lane = lost * 8; lane < lost * 8 + 8; ++lane)
                if (number_[lane] < width_lanes(width_code_))
                    touched = true;
            if (!touched)
                continue;
        } else {
            for (int lane : order)
                if (!side_up_[lane / 8])
                    log_.notes.push_back("line " + std::to_string(request.line) + ": lane "
                                         + std::to_string(lane) + " is on a stopped side");
        }

        pending_ = true;
        target_metaframe_ = metaframe + 3;
        pending_width_ = request.width_code;
        for (int lane = 0; lane < 16; ++lane)
            pending_number_[lane] = IDLE_LANE;
        for (size_t logical = 0; logical < order.size() && logical < lanes; ++logical)
            pending_number_[order[logical]] = unsigned(logical);
        return;
    }
}

void Transmitter::generate(Bits67 blocks[16])
{
    take_events();
    uint64_t metaframe = column_ / COLUMNS_PER_METAFRAME;
    unsigned position = unsigned(column_ % COLUMNS_PER_METAFRAME);

    // change takes effect at the marker
    if (position == 0 && pending_ && metaframe == target_metaframe_) {
        pending_ = false;
        width_code_ = pending_width_;
        LinkSetting setting{column_, width_code_, {}};
        for (int lane = 0; lane < 16; ++lane) {
            number_[lane] = pending_number_[lane];
            setting.number[lane] = number_[lane];
        }
        log_.settings.push_back(setting);
    }
    if (position == 2 && !pending_)
        announce(unsigned(metaframe));

    unsigned lanes = width_lanes(width_code_);
    for (int lane = 0; lane < 16; ++lane) {
        bool control = position < 4;
        uint64_t payload;
        switch (position) {
        case 0:
            if (fake_marker_[lane]) {
                payload = marker_payload(fake_lane_[lane], fake_width_[lane], unsigned(metaframe), bip_[lane].value());
                fake_marker_[lane] = 0;
            } else {
                payload = marker_payload(number_[lane], width_code_, unsigned(metaframe), bip_[lane].value());
            }
            break;
        case 1:
            payload = seed_payload(scrambler_[lane].state());
            break;
        case 2:
            payload = pending_ ? status_payload(pending_number_[lane], pending_width_,
                                                unsigned(target_metaframe_ - metaframe))
                               : status_payload(number_[lane], width_code_, 0);
            break;
        case 3:
            payload = skip_payload();
            break;
        default: {
            uint64_t data = 0;
            if (number_[lane] < lanes)
                data = data_payload(metaframe * DATA_COLUMNS_PER_METAFRAME + position - 4, number_[lane], width_code_);
            payload = data ^ scrambler_[lane].next64();
        }
        }

        Bits67 block = encoder_[lane].encode(control, payload);
        if (block_invert(block))
            ++inverted_[lane];
        if (position == 0)
            bip_[lane].reset();
        bip_[lane].add(block);
        blocks[lane] = block;
    }

    // wire errors after the BIP
    for (auto flip = flips_.begin(); flip != flips_.end();) {
        if (flip->column == column_) {
            for (unsigned bit : flip->bits) {
                blocks[flip->lane] ^= Bits67(1) << bit;
                log_.flips[column_ * 16 + uint64_t(flip->lane)] ^= Bits67(1) << bit;
            }
            flip = flips_.erase(flip);
        } else {
            ++flip;
        }
    }
    uint64_t first_bit = column_ * BLOCK_BITS;
    for (auto burst = bursts_.begin(); burst != bursts_.end();) {
        uint64_t begin = std::max(first_bit, burst->start);
        uint64_t end = std::min(first_bit + BLOCK_BITS, burst->start + burst->length);
        for (uint64_t bit = begin; bit < end; ++bit)
            if (next_random(burst->random) & 0x100) {
                blocks[burst->lane] ^= Bits67(1) << (bit - first_bit);
                log_.flips[column_ * 16 + uint64_t(burst->lane)] ^= Bits67(1) << (bit - first_bit);
            }
        if (burst->start + burst->length <= first_bit + BLOCK_BITS)
            burst = bursts_.erase(burst);
        else
            ++burst;
    }
    ++column_;
}

// Far end

FarEnd::FarEnd(const Scenario &scenario) : scenario_(scenario), transmitter_(scenario, log_)
{
    int64_t largest_delay = 0;
    for (int lane = 0; lane < 16; ++lane) {
        wire_[lane].delay = scenario.skew[lane];
        wire_[lane].position = -scenario.skew[lane];
        wire_[lane].polarity = scenario.polarity[lane] ? 1 : 0;
        largest_delay = std::max(largest_delay, scenario.skew[lane]);
    }
    ppm_ = scenario.ppm;
    period_ps_ = NOMINAL_BIT_PERIOD_PS / (1 + ppm_at(0) * 1e-6);

    // start-up is a disturbance of every lane
    uint64_t startup_deadline = 4096 + 64 + uint64_t(largest_delay) / BLOCK_BITS + 1;
    for (int lane = 0; lane < 16; ++lane)
        log_.disturbances.push_back({lane, 0, 0, startup_deadline, NEVER, "start-up"});

    auto stream_column = [&](uint64_t bit_time, int lane) {
        int64_t position = int64_t(bit_time) - wire_[lane].delay;
        return position < 0 ? uint64_t(0) : uint64_t(position) / BLOCK_BITS;
    };

    std::vector<const ScenarioEvent *> marker_flips[16];
    for (const ScenarioEvent &event : scenario.events) {
        switch (event.action) {
        case Action::Slip:
            slips_[event.lane / 8].push_back(event);
            log_.disturbances.push_back({event.lane, stream_column(event.bit_time(), event.lane), event.column,
                                         event.column + 4096, stream_column(event.bit_time(), event.lane) + 1024,
                                         "slip at line " + std::to_string(event.line)});
            break;
        case Action::Burst: {
            uint64_t last = event.column + (event.bit + event.length) / BLOCK_BITS;
            uint64_t wire_last = last + uint64_t(wire_[event.lane].delay) / BLOCK_BITS + 1;
            log_.disturbances.push_back({event.lane, event.column, wire_last, wire_last + 4096, last + 1024,
                                         "burst at line " + std::to_string(event.line)});
            break;
        }
        case Action::Flip:
            if (event.column % COLUMNS_PER_METAFRAME == 0)
                marker_flips[event.lane].push_back(&event);
            break;
        case Action::Stop: {
            uint64_t back = NEVER;
            for (const ScenarioEvent &later : scenario.events)
                if (later.action == Action::Start && later.side == event.side && later.bit_time() > event.bit_time()) {
                    back = later.bit_time();
                    break;
                }
            stops_[event.side].push_back({event.bit_time(), back});
            for (int lane = event.side * 8; lane < event.side * 8 + 8; ++lane)
                log_.disturbances.push_back({lane, stream_column(event.bit_time(), lane),
                                             back == NEVER ? NEVER : back / BLOCK_BITS,
                                             back == NEVER ? NEVER : back / BLOCK_BITS + 4096, NEVER,
                                             std::string(event.side ? "right" : "left") + " clock stopped at line "
                                                 + std::to_string(event.line)});
            break;
        }
        case Action::Ppm:
            rate_events_.push_back(event);
            break;
        default:
            break;
        }
    }

    // two damaged markers in a row take a lane out of alignment
    for (int lane = 0; lane < 16; ++lane)
        for (size_t i = 1; i < marker_flips[lane].size(); ++i)
            if (marker_flips[lane][i]->column == marker_flips[lane][i - 1]->column + COLUMNS_PER_METAFRAME)
                log_.disturbances.push_back({lane, marker_flips[lane][i]->column, marker_flips[lane][i]->column,
                                             marker_flips[lane][i]->column + 4096, marker_flips[lane][i]->column + 2048,
                                             "two damaged markers at line " + std::to_string(marker_flips[lane][i]->line)});
}

uint64_t FarEnd::inject(ScenarioEvent event)
{
    // Block events go into the first column that no lane has taken yet, and wire events one bit after
    // the latest bit sent.
    uint64_t now = bit_time() + 1;
    if (event.action == Action::Flip || event.action == Action::Burst) {
        event.column = generated_;
        event.bit = event.action == Action::Burst ? event.bit : 0;
        transmitter_.apply(event);
        return event.column;
    }
    event.column = now / BLOCK_BITS;
    event.bit = unsigned(now % BLOCK_BITS);
    if (event.action == Action::Slip) {
        std::vector<ScenarioEvent> &slips = slips_[event.lane / 8];
        auto place = slips.begin() + long(next_slip_[event.lane / 8]);
        while (place != slips.end() && place->bit_time() <= event.bit_time())
            ++place;
        slips.insert(place, event);
    } else if (event.action == Action::Stop) {
        uint64_t back = NEVER;
        for (const ScenarioEvent &later : scenario_.events)
            if (later.action == Action::Start && later.side == event.side && later.bit_time() > event.bit_time()) {
                back = later.bit_time();
                break;
            }
        stops_[event.side].push_back({event.bit_time(), back});
        transmitter_.apply(event);
    }
    return event.column;
}

double FarEnd::ppm_at(uint64_t column) const
{
    if (!scenario_.drift || next_rate_ > 0)
        return ppm_;
    uint64_t ramp = scenario_.drift_ramp;
    uint64_t phase = column % (2 * ramp);
    double fraction = phase < ramp ? double(phase) / double(ramp) : 2.0 - double(phase) / double(ramp);
    return scenario_.drift_low + (scenario_.drift_high - scenario_.drift_low) * fraction;
}

const Bits67 &FarEnd::block(uint64_t column, int lane)
{
    while (generated_ <= column) {
        transmitter_.generate(ring_[generated_ % RING]);
        ++generated_;
    }
    if (column + RING <= generated_) {
        std::fprintf(stderr, "bilge model: lane %d fell %llu columns behind the transmitter\n", lane,
                     (unsigned long long)(generated_ - column));
        std::abort();
    }
    return ring_[column % RING][lane];
}

unsigned FarEnd::wire_bit(Wire &wire, int lane)
{
    int64_t position = wire.position++;
    if (position < 0)
        return wire.polarity;
    uint64_t column = uint64_t(position) / BLOCK_BITS;
    if (column != wire.column) {
        wire.block = block(column, lane);
        wire.column = column;
    }
    unsigned offset = unsigned(uint64_t(position) - column * BLOCK_BITS);
    return (unsigned(wire.block >> offset) & 1u) ^ wire.polarity;
}

void FarEnd::advance_time()
{
    uint64_t now = bit_time();
    while (time_bits_ < now) {
        time_ps_ += period_ps_;
        ++time_bits_;
        if (time_bits_ % BLOCK_BITS == 0) {
            uint64_t column = time_bits_ / BLOCK_BITS;
            for (; next_rate_ < rate_events_.size() && rate_events_[next_rate_].column <= column; ++next_rate_)
                ppm_ = rate_events_[next_rate_].ppm;
            period_ps_ = NOMINAL_BIT_PERIOD_PS / (1 + ppm_at(column) * 1e-6);
        }
    }
}

bool FarEnd::side_running(int side) const
{
    for (const Stop &stop : stops_[side])
        if (counter_[side] >= stop.begin && counter_[side] <= stop.begin && bit_time() < stop.end)
            return false;
    return true;
}

unsigned FarEnd::next_bits(int side)
{
    if (side < 0 || side > 1 || !side_running(side))
        return 0;
    uint64_t &counter = counter_[side];

    // resume in step with the other side after a stop
    for (const Stop &stop : stops_[side])
        if (counter == stop.begin && bit_time() >= stop.end && stop.end != NEVER) {
            uint64_t resume = std::max(stop.end, counter_[1 - side]);
            for (int lane = side * 8; lane < side * 8 + 8; ++lane)
                wire_[lane].position += int64_t(resume - counter);
            counter = resume;
            break;
        }

    // slips
    std::vector<ScenarioEvent> &slips = slips_[side];
    size_t &next = next_slip_[side];
    for (; next < slips.size() && slips[next].bit_time() <= counter; ++next)
        if (slips[next].bit_time() == counter)
            wire_[slips[next].lane].position += slips[next].drop ? 1 : -1;

    unsigned bits = 0;
    for (int lane = 0; lane < 8; ++lane)
        bits |= wire_bit(wire_[side * 8 + lane], side * 8 + lane) << lane;
    ++counter;
    advance_time();
    return bits;
}

} // namespace bilge
