// Every vector of rotated components in [-63, 64], both lanes' D vectors compared
// after clipping

#include <algorithm>
#include <array>
#include <atomic>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>
#include <thread>
#include <vector>

#include "Vlane_vectors.h"
#include "verilated.h"

namespace {

constexpr int LOW = -63;
constexpr int HIGH = 64;
constexpr int VALUES = HIGH - LOW + 1;
constexpr uint64_t ALL = uint64_t(VALUES) * VALUES * VALUES * VALUES;
constexpr int32_t TOP = 16383;
constexpr int32_t PENALTY_MAX = 255;

using Shells = std::array<int32_t, 5>;

struct Result {
  Shells release_1_0;
  Shells release_2_0;
};

struct Lanes {
  std::unique_ptr<VerilatedContext> context;
  std::unique_ptr<Vlane_vectors> model;

  Lanes() : context(new VerilatedContext), model(new Vlane_vectors(context.get())) {}

  Result evaluate(const std::array<int, 4>& rotated) {
    uint32_t packed = 0;
    for (int c = 0; c < 4; c++) packed |= uint32_t(rotated[c] & 0xff) << (8 * c);
    model->rotated = packed;
    model->clk = 0;
    model->eval();
    model->clk = 1;
    model->eval();

    Result result;
    for (int s = 0; s < 5; s++) {
      result.release_1_0[s] = int16_t(model->release_1_0_distance[s / 2] >> (16 * (s % 2)));
      result.release_2_0[s] = int16_t(model->release_2_0_distance[s / 2] >> (16 * (s % 2)));
    }
    return result;
  }
};

// Every entry more than PENALTY_MAX above the lowest never gives the minimum
Shells clip(const Shells& distance) {
  int32_t lowest = distance[0];
  for (int32_t value : distance) lowest = std::min(lowest, value);
  Shells clipped = distance;
  for (int32_t& value : clipped) {
    if (value > lowest + PENALTY_MAX) value = TOP;
  }
  return clipped;
}

// The shell form is proved on its low 14 bits, so its full value must stay in
// [0, TOP] for every table
bool in_range(const Shells& distance) {
  int32_t lowest = distance[0];
  for (int32_t value : distance) {
    if (value < 0 || value > TOP) return false;
    lowest = std::min(lowest, value);
  }
  return lowest + PENALTY_MAX <= TOP;
}

std::string text(const Shells& values) {
  std::string out = "(";
  for (int s = 0; s < 5; s++) out += (s ? ", " : "") + std::to_string(values[s]);
  return out + ")";
}

std::string text(const std::array<int, 4>& rotated) {
  std::string out = "(";
  for (int c = 0; c < 4; c++) out += (c ? ", " : "") + std::to_string(rotated[c]);
  return out + ")";
}

struct Finding {
  bool found = false;
  std::array<int, 4> rotated{};
  Result result{};
};

}  // namespace

int main(int argc, char** argv) {
  int threads = argc > 1 ? std::atoi(argv[1]) : 4;
  if (threads < 1) threads = 1;

  std::atomic<int> next_first{LOW};
  std::atomic<uint64_t> compared{0};
  std::atomic<uint64_t> different{0};
  std::atomic<uint64_t> outside{0};
  std::vector<Finding> first_difference(VALUES);
  std::vector<Finding> first_outside(VALUES);

  auto work = [&]() {
    Lanes lanes;
    uint64_t local_compared = 0;
    uint64_t local_different = 0;
    uint64_t local_outside = 0;
    for (int first = next_first++; first <= HIGH; first = next_first++) {
      Finding& difference = first_difference[first - LOW];
      Finding& range = first_outside[first - LOW];
      std::array<int, 4> rotated{first, 0, 0, 0};
      for (rotated[1] = LOW; rotated[1] <= HIGH; rotated[1]++) {
        for (rotated[2] = LOW; rotated[2] <= HIGH; rotated[2]++) {
          for (rotated[3] = LOW; rotated[3] <= HIGH; rotated[3]++) {
            Result result = lanes.evaluate(rotated);
            local_compared++;
            if (!in_range(result.release_1_0) || !in_range(result.release_2_0)) {
              local_outside++;
              if (!range.found) range = {true, rotated, result};
            }
            if (clip(result.release_1_0) != clip(result.release_2_0)) {
              local_different++;
              if (!difference.found) difference = {true, rotated, result};
            }
          }
        }
      }
    }
    compared += local_compared;
    different += local_different;
    outside += local_outside;
  };

  std::vector<std::thread> pool;
  for (int t = 0; t < threads; t++) pool.emplace_back(work);
  for (std::thread& thread : pool) thread.join();

  auto show = [](const char* label, const Finding& finding) {
    std::printf("%s r = %s: release 1.0 D = %s clipped %s, release 2.0 D = %s clipped %s\n", label,
                text(finding.rotated).c_str(), text(finding.result.release_1_0).c_str(),
                text(clip(finding.result.release_1_0)).c_str(), text(finding.result.release_2_0).c_str(),
                text(clip(finding.result.release_2_0)).c_str());
  };

  for (const Finding& finding : first_difference) {
    if (finding.found) {
      show("first difference", finding);
      break;
    }
  }
  for (const Finding& finding : first_outside) {
    if (finding.found) {
      show("first out of range", finding);
      break;
    }
  }

  // A lane that counts u = m below 8 gives shell 1 a term here that it should not have
  Lanes lanes;
  std::array<int, 4> example{7, 0, 0, 0};
  Result result = lanes.evaluate(example);
  bool example_same = clip(result.release_1_0) == clip(result.release_2_0);
  Finding example_finding{true, example, result};
  show(example_same ? "same" : "different", example_finding);

  std::printf("vectors compared: %llu of %llu\n", (unsigned long long)compared.load(), (unsigned long long)ALL);
  std::printf("D vectors different after clipping: %llu\n", (unsigned long long)different.load());
  std::printf("D vectors out of range: %llu\n", (unsigned long long)outside.load());

  if (compared.load() != ALL) {
    std::printf("FAIL lane vectors: %llu vectors compared, not %llu\n", (unsigned long long)compared.load(),
                (unsigned long long)ALL);
    return 1;
  }
  if (different.load() || outside.load()) {
    std::printf("FAIL lane vectors: %llu different, %llu out of range\n", (unsigned long long)different.load(),
                (unsigned long long)outside.load());
    return 1;
  }
  std::printf("PASS lane vectors: release 1.0 and 2.0 give the same clipped D vector for all %llu vectors\n",
              (unsigned long long)ALL);
  return 0;
}
