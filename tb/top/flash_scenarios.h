#pragma once

// Flash and reload scenarios of the top-level harness. Included by
// harness.cpp after its sequencer, whose steps, clients and checks it uses.

namespace reg {
constexpr uint32_t flash_command = 0x000400;      // write 3:0 operation; read 0 busy, 1 refused, 2 timed out, 7:4 last
constexpr uint32_t flash_address = 0x000401;
constexpr uint32_t flash_status = 0x000402;
constexpr uint32_t flash_id = 0x000403;
constexpr uint32_t flash_refused = 0x000404;      // 15:0 golden program and erase, 31:16 reloads
constexpr uint32_t reload = 0x000405;             // 31:16 key, 15:8 image, 7:0 running variant
constexpr uint32_t flash_protected = 0x000406;
constexpr uint32_t flash_page = 0x000440;         // 64 words, byte 4i in bits 31:24 of word i
}  // namespace reg

// FLASH LAYOUT AND BOOT CHAIN
// The slot that PROGRAMN loads is the boot address packed into the running
// image: golden and calibration point at physics, physics at calibration.
enum FlashOperation { FLASH_IDENTIFY = 1, FLASH_READ_STATUS, FLASH_READ_PAGE, FLASH_PROGRAM, FLASH_ERASE };

static const uint32_t slot_address[3] = {0x400000, 0x800000, 0x000000};   // by variant
static const char* variant_name[3] = {"physics", "calibration", "golden"};

static int boot_target(int variant) { return variant == 0 ? 1 : 0; }

// PROGRAMN AND FLASH MODEL
static bool flash_run = false;             // a flash scenario, without records
static bool reload_accepted = false;
static uint64_t reload_reply_ps = 0;
static uint64_t programn_fall_ps = 0;
static uint64_t programn_rise_ps = 0;
static int programn_falls = 0;
static int programn_level = -1;           // unknown until the first report

extern "C" void tb_programn(int level) {
    if (programn_level == 1 && !level) {
        programn_falls++;
        programn_fall_ps = now_ps;
        note("PROGRAMN fell");
        if (!reload_accepted) fail("PROGRAMN fell without an accepted reload");
    }
    if (programn_level == 0 && level) programn_rise_ps = now_ps;
    programn_level = level;
}

extern "C" void tb_flash_errors(int count) {
    if (count) fail("flash model: protocol error %d, see the log", count);
}

// STEPS
static Step flash_request(std::vector<Operation> operations, const std::string& what) {
    return run_request(client_a, std::move(operations), expect_no_error(what));
}

// Polls FLASH_COMMAND until busy clears, then requires neither refused nor timed out
static Step flash_wait_idle(const std::string& what) {
    auto idle = std::make_shared<bool>(false);
    auto first = std::make_shared<uint64_t>(0);
    return [idle, first, what] {
        if (*idle) return true;
        if (*first == 0) *first = now_ps;
        if (now_ps - *first > 5'000'000'000ull) {
            fail("%s: flash still busy after 5 ms", what.c_str());
            return true;
        }
        if (!client_a.waiting)
            client_a.start({{false, reg::flash_command, 0}}, [idle, first, what](const auto& answered) {
                uint32_t value = answered[0].data;
                if (answered[0].error || (value & 1)) return;
                *idle = true;
                note("%s: done after %.1f us, FLASH_COMMAND %02x", what.c_str(), (now_ps - *first) / 1e6, value);
                if (value & 6) fail("%s: FLASH_COMMAND %02x, refused or timed out", what.c_str(), value);
            });
        return false;
    };
}

static uint32_t page_pattern(uint32_t page, int word) {
    return ((page >> 8) << 16 | uint32_t(word) << 8 | uint32_t(~word & 0xFF)) ^ 0x5A0000A5u;
}

static void flash_operation(FlashOperation operation, uint32_t address, const std::string& what) {
    steps.push_back(flash_request({{true, reg::flash_address, address}, {true, reg::flash_command, uint32_t(operation)}},
                                  what));
    steps.push_back(flash_wait_idle(what));
}

// Reads the page buffer in two requests and compares it with a pattern, or with all ones
static void check_page_buffer(uint32_t page, bool erased, const std::string& what) {
    for (int half = 0; half < 2; half++) {
        std::vector<Operation> reads;
        for (int i = 0; i < 32; i++) reads.push_back({false, uint32_t(reg::flash_page + 32 * half + i), 0});
        steps.push_back(run_request(client_a, reads, [page, erased, half, what](const auto& answered) {
            int wrong = 0;
            for (int i = 0; i < 32; i++) {
                uint32_t want = erased ? 0xFFFFFFFFu : page_pattern(page, 32 * half + i);
                uint32_t data = answered[i].data;
                if (option_text("plant_flash", "") == "page" && half == 1 && i == 5) {
                    data ^= 0x00010000;
                    note("planted fault: bit 16 of page word 37 inverted");
                }
                if (answered[i].error || data != want) {
                    if (wrong == 0)
                        fail("%s: page %06x word %d reads %08x%s, expected %08x", what.c_str(), page,
                             32 * half + i, data, answered[i].error ? " (error)" : "", want);
                    wrong++;
                }
            }
            if (half == 1 && wrong == 0) note("%s: page %06x reads back as expected", what.c_str(), page);
        }));
    }
}

static void fill_page_buffer(uint32_t page) {
    std::vector<Operation> writes;
    for (int i = 0; i < 64; i++) writes.push_back({true, uint32_t(reg::flash_page + i), page_pattern(page, i)});
    queue_writes(client_a, writes, "page buffer");
}

// Expects an error on exactly the operations whose bit is set in refused_mask
static ReplyCheck expect_errors(uint32_t refused_mask, const std::string& what) {
    return [refused_mask, what](const std::vector<Operation>& answered) {
        for (size_t i = 0; i < answered.size(); i++) {
            bool want = refused_mask >> i & 1;
            if (answered[i].error != want)
                fail("%s: %s of %06x %s", what.c_str(), answered[i].write ? "write" : "read", answered[i].address,
                     want ? "was not refused" : "answered an error");
        }
    };
}

static Step expect_register(uint32_t address, uint32_t mask, uint32_t value, const std::string& what) {
    return run_request(client_a, {{false, address, 0}}, [address, mask, value, what](const auto& answered) {
        note("%s: %06x reads %08x", what.c_str(), address, answered[0].data);
        if (answered[0].error || (answered[0].data & mask) != value)
            fail("%s: %06x reads %08x%s, expected %08x under mask %08x", what.c_str(), address, answered[0].data,
                 answered[0].error ? " (error)" : "", value, mask);
    });
}

static void finish_flash_run() {
    steps.push_back([] {
        if (!reload_accepted && programn_falls) fail("PROGRAMN fell %d times", programn_falls);
        finished = true;
        return true;
    });
}

// SCENARIOS
// Returns false for a scenario that is not a flash one.
static bool build_flash_sequence(const std::string& scenario, int variant) {
    if (scenario.compare(0, 6, "flash_") != 0 && scenario.compare(0, 6, "reload") != 0) return false;
    flash_run = true;

    if (scenario == "flash_identify") {
        steps.push_back(expect_register(reg::flash_protected, 0xFFFFFF, 0x400000, "FLASH_PROTECTED"));
        flash_operation(FLASH_IDENTIFY, 0, "identify");
        steps.push_back(expect_register(reg::flash_id, 0xFFFFFF, 0xEF4018, "identification"));
        flash_operation(FLASH_READ_STATUS, 0, "read status");
        steps.push_back(expect_register(reg::flash_status, 0x03, 0x00, "status"));

    } else if (scenario == "flash_slot") {
        // The last page of the first sector of the other variant's slot. A
        // second page is programmed and erased in flash_erase, because two
        // pages here take over a minute of wall time.
        uint32_t page = slot_address[boot_target(variant)] + 0xF00;
        flash_operation(FLASH_ERASE, page - 0xABC, "erase of the slot's first sector");
        fill_page_buffer(page);
        flash_operation(FLASH_PROGRAM, page + 0x40, "program");
        flash_operation(FLASH_READ_PAGE, page, "read back");
        check_page_buffer(page, false, "read back");
        steps.push_back(expect_register(reg::flash_refused, 0xFFFFFFFF, 0, "FLASH_REFUSED"));

    } else if (scenario == "flash_erase") {
        // A programmed page of the slot's second sector reads all ones after the erase
        uint32_t page = slot_address[boot_target(variant)] + 0x1200;
        fill_page_buffer(page);
        flash_operation(FLASH_PROGRAM, page, "program");
        flash_operation(FLASH_ERASE, page + 0x123, "erase of the programmed page's sector");
        flash_operation(FLASH_READ_PAGE, page, "read back");
        check_page_buffer(page, true, "erased page");

    } else if (scenario == "flash_golden") {
        // Refused at the write, so the golden page still reads erased
        fill_page_buffer(0x000100);
        steps.push_back(run_request(client_a,
                                    {{true, reg::flash_address, 0x000100}, {true, reg::flash_command, FLASH_PROGRAM},
                                     {false, reg::flash_command, 0},
                                     {true, reg::flash_address, 0x3FF000}, {true, reg::flash_command, FLASH_ERASE},
                                     {false, reg::flash_command, 0}, {false, reg::flash_refused, 0}},
                                    [](const auto& answered) {
            expect_errors(0x12, "golden program and erase")(answered);
            note("golden program and erase: FLASH_COMMAND %02x and %02x, FLASH_REFUSED %08x", answered[2].data,
                 answered[5].data, answered[6].data);
            if ((answered[2].data & 3) != 2 || (answered[5].data & 3) != 2)
                fail("FLASH_COMMAND %02x after the program, %02x after the erase, expected refused and idle",
                     answered[2].data, answered[5].data);
            if (answered[6].data != 2) fail("FLASH_REFUSED %08x, expected 2 golden refusals", answered[6].data);
        }));
        flash_operation(FLASH_READ_PAGE, 0x000100, "read of the golden page");
        check_page_buffer(0x000100, true, "golden page after the refused program");

    } else if (scenario == "reload_erase") {
        // The reload goes in the request that starts the erase, so it lands while the erase runs
        uint32_t slot = slot_address[boot_target(variant)];
        uint32_t request = 0x7C500000u | uint32_t(boot_target(variant)) << 8 | uint32_t(variant);
        steps.push_back(run_request(client_a,
                                    {{true, reg::flash_address, slot + 0x1000}, {true, reg::flash_command, FLASH_ERASE},
                                     {false, reg::flash_command, 0}, {true, reg::reload, request},
                                     {false, reg::reload, 0}},
                                    [](const auto& answered) {
            expect_errors(0x08, "reload during an erase")(answered);
            if (!(answered[2].data & 1)) fail("erase not busy when the reload was written (FLASH_COMMAND %02x)",
                                              answered[2].data);
            if (answered[4].data & 1) fail("reload pending after a refused reload");
        }));
        steps.push_back(flash_wait_idle("erase during the reload"));
        steps.push_back(expect_register(reg::flash_refused, 0xFFFFFFFF, 0x00010000, "reload refusal count"));
        steps.push_back(wait_until_relative(250'000'000));

    } else if (scenario == "reload") {
        // An accepted reload: the reply reaches the host, then PROGRAMN falls
        int target = boot_target(variant);
        uint32_t request = 0x7C500000u | uint32_t(target) << 8 | uint32_t(variant);
        steps.push_back(run_request(client_a, {{true, reg::reload, request}}, [variant, target](const auto& answered) {
            reload_reply_ps = now_ps;
            if (option_text("plant_flash", "") == "reply") {
                reload_reply_ps += 201'000'000;
                note("planted fault: the reply is taken as seen 201 us later");
            }
            reload_accepted = !answered[0].error;
            note("reload of %s from %s: reply at the host", variant_name[target], variant_name[variant]);
            if (answered[0].error) fail("reload of image %d from variant %d refused", target, variant);
            if (programn_falls) fail("PROGRAMN fell before the reload reply reached the host");
        }));
        steps.push_back([] {
            if (programn_falls == 0 && now_ps < reload_reply_ps + 400'000'000) return false;
            if (programn_falls != 1) {
                fail("PROGRAMN fell %d times within 400 us of the reload reply", programn_falls);
                return true;
            }
            double lead_us = (double(programn_fall_ps) - double(reload_reply_ps)) / 1e6;
            note("PROGRAMN fell %.3f us after the reply reached the host", lead_us);
            if (lead_us <= 0.0)
                fail("PROGRAMN fell %.3f us before the reply reached the host", -lead_us);
            else if (lead_us < 150.0 || lead_us > 200.0)
                fail("PROGRAMN fell %.3f us after the reply, expected just under 200 us", lead_us);
            return true;
        });
        steps.push_back([] { return programn_level == 1 || now_ps - programn_fall_ps > 10'000'000; });
        steps.push_back([variant] {
            if (programn_falls != 1) return true;
            double width_us = (double(programn_rise_ps) - double(programn_fall_ps)) / 1e6;
            note("PROGRAMN low for %.3f us", width_us);
            if (!programn_level || width_us < 0.98 || width_us > 1.02)
                fail("PROGRAMN low for %.3f us, expected 1 us", width_us);
            // The device reconfigures from the running image's boot address
            uint32_t slot = slot_address[boot_target(variant)];
            int next = slot == slot_address[0] ? 0 : slot == slot_address[1] ? 1 : 2;
            note("PROGRAMN loads the slot at %06x: %s image, variant %d", slot, variant_name[next], next);
            std::string file = option_text("next_image_file", "");
            if (!file.empty()) {
                std::ofstream out(file);
                out << variant_name[next] << " " << next << "\n";
                if (!out) fail("cannot write %s", file.c_str());
            }
            return true;
        });
        steps.push_back(wait_until_relative(20'000'000));

    } else {
        fail("unknown flash scenario %s", scenario.c_str());
    }

    finish_flash_run();
    return true;
}
