/* Reference vectors for the lane's FMA and ALU unit testbenches */
#include <math.h>
#include <stdint.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

enum {
  FMA_FADD, FMA_FSUB, FMA_FRSUB, FMA_FMUL, FMA_FMACC, FMA_FNMACC, FMA_FMSAC,
  FMA_FNMSAC, FMA_FMIN, FMA_FMAX, FMA_FSGNJ, FMA_FSGNJN, FMA_FSGNJX, FMA_FMV,
  FMA_FUNCS
};

enum {
  ALU_ADD, ALU_SUB, ALU_RSUB, ALU_AND, ALU_OR, ALU_XOR, ALU_SLL, ALU_SRL,
  ALU_SRA, ALU_MIN, ALU_MINU, ALU_MAX, ALU_MAXU, ALU_MUL, ALU_MULH, ALU_MULHU,
  ALU_MULHSU, ALU_MACC, ALU_NMSAC, ALU_MV, ALU_FUNCS
};

#define CANONICAL_NAN 0x7FC00000u

static uint64_t state = 0x9E3779B97F4A7C15ull;

static uint32_t random32(void) {
  state ^= state << 13;
  state ^= state >> 7;
  state ^= state << 17;
  return (uint32_t)(state >> 16);
}

static uint32_t random_below(uint32_t limit) {
  return random32() % limit;
}

static float as_float(uint32_t bits) {
  float value;
  memcpy(&value, &bits, sizeof value);
  return value;
}

static uint32_t as_bits(float value) {
  uint32_t bits;
  memcpy(&bits, &value, sizeof bits);
  return bits;
}

static int is_nan(uint32_t bits) {
  return (bits & 0x7F800000u) == 0x7F800000u && (bits & 0x007FFFFFu) != 0;
}

/* Reference FP32 model */

static uint32_t arithmetic(float value) {
  return isnan(value) ? CANONICAL_NAN : as_bits(value);
}

/* True when a orders below b, with -0 below +0 */
static int less_than(uint32_t a, uint32_t b) {
  float fa = as_float(a);
  float fb = as_float(b);
  if (fa == fb)
    return (a >> 31) && !(b >> 31);
  return fa < fb;
}

static uint32_t fma_reference(int func, uint32_t a, uint32_t b, uint32_t c) {
  float fa = as_float(a);
  float fb = as_float(b);
  float fc = as_float(c);

  switch (func) {
  case FMA_FADD:
    return arithmetic(fb + fa);
  case FMA_FSUB:
    return arithmetic(fb - fa);
  case FMA_FRSUB:
    return arithmetic(fa - fb);
  case FMA_FMUL:
    return arithmetic(fb * fa);
  case FMA_FMACC:
    return arithmetic(fmaf(fa, fb, fc));
  case FMA_FNMACC:
    return arithmetic(fmaf(-fa, fb, -fc));
  case FMA_FMSAC:
    return arithmetic(fmaf(fa, fb, -fc));
  case FMA_FNMSAC:
    return arithmetic(fmaf(-fa, fb, fc));
  case FMA_FMIN:
  case FMA_FMAX:
    if (is_nan(a) && is_nan(b))
      return CANONICAL_NAN;
    if (is_nan(a))
      return b;
    if (is_nan(b))
      return a;
    if (func == FMA_FMIN)
      return less_than(a, b) ? a : b;
    return less_than(a, b) ? b : a;
  case FMA_FSGNJ:
    return (a & 0x80000000u) | (b & 0x7FFFFFFFu);
  case FMA_FSGNJN:
    return (~a & 0x80000000u) | (b & 0x7FFFFFFFu);
  case FMA_FSGNJX:
    return ((a ^ b) & 0x80000000u) | (b & 0x7FFFFFFFu);
  default:
    return a;
  }
}

/* Reference INT32 model */

static uint32_t alu_reference(int func, uint32_t a, uint32_t b, uint32_t c) {
  int32_t sa = (int32_t)a;
  int32_t sb = (int32_t)b;
  unsigned shift = a & 31;

  switch (func) {
  case ALU_ADD:
    return b + a;
  case ALU_SUB:
    return b - a;
  case ALU_RSUB:
    return a - b;
  case ALU_AND:
    return a & b;
  case ALU_OR:
    return a | b;
  case ALU_XOR:
    return a ^ b;
  case ALU_SLL:
    return b << shift;
  case ALU_SRL:
    return b >> shift;
  case ALU_SRA:
    return (uint32_t)(sb >> shift);
  case ALU_MIN:
    return sb < sa ? b : a;
  case ALU_MINU:
    return b < a ? b : a;
  case ALU_MAX:
    return sb < sa ? a : b;
  case ALU_MAXU:
    return b < a ? a : b;
  case ALU_MUL:
    return a * b;
  case ALU_MULH:
    return (uint32_t)((uint64_t)((int64_t)sb * (int64_t)sa) >> 32);
  case ALU_MULHU:
    return (uint32_t)(((uint64_t)b * (uint64_t)a) >> 32);
  case ALU_MULHSU:
    return (uint32_t)((uint64_t)((int64_t)sb * (int64_t)(uint64_t)a) >> 32);
  case ALU_MACC:
    return c + a * b;
  case ALU_NMSAC:
    return c - a * b;
  default:
    return a;
  }
}

/* FP32 operand classes */

static const uint32_t special_values[] = {
  0x00000000u, 0x80000000u, /* zeros */
  0x00000001u, 0x80000001u, /* smallest subnormal */
  0x007FFFFFu, 0x807FFFFFu, /* largest subnormal */
  0x00400000u, 0x00000003u, /* subnormals */
  0x00800000u, 0x80800000u, /* smallest normal */
  0x7F7FFFFFu, 0xFF7FFFFFu, /* largest normal */
  0x3F800000u, 0xBF800000u, /* one */
  0x3F800001u, 0x3FFFFFFFu, /* just above one, just below two */
  0x7F800000u, 0xFF800000u, /* infinities */
  0x7FC00000u, 0xFFC00000u, /* quiet NaNs */
  0x7F800001u, 0xFFBFFFFFu, /* signalling NaNs */
  0x7FC12345u,              /* quiet NaN with payload */
  0x4B000000u, 0x34000000u, /* 2^23, 2^-23 */
};

#define SPECIAL_COUNT ((int)(sizeof special_values / sizeof special_values[0]))

static uint32_t random_sign(void) {
  return (random32() & 1u) << 31;
}

static uint32_t random_fraction(void) {
  /* Mostly uniform, sometimes sparse or dense to reach carry and tie patterns */
  switch (random_below(4)) {
  case 0:
    return random32() & random32() & 0x007FFFFFu;
  case 1:
    return (random32() | random32()) & 0x007FFFFFu;
  default:
    return random32() & 0x007FFFFFu;
  }
}

static uint32_t make_float(uint32_t sign, int exponent, uint32_t fraction) {
  return sign | ((uint32_t)exponent << 23) | (fraction & 0x007FFFFFu);
}

/* Finite value with a biased exponent in [low, high] */
static uint32_t random_in_range(int low, int high) {
  low = low < 0 ? 0 : (low > 254 ? 254 : low);
  high = high < low ? low : (high > 254 ? 254 : high);
  return make_float(random_sign(), low + (int)random_below((uint32_t)(high - low + 1)), random_fraction());
}

static uint32_t random_finite(void) {
  return random_in_range(0, 254);
}

static uint32_t random_operand(void) {
  switch (random_below(10)) {
  case 0:
    return special_values[random_below(SPECIAL_COUNT)];
  case 1:
    return random32();
  case 2:
    return make_float(random_sign(), 0, random_fraction());
  case 3:
  case 4:
    return random_in_range(100, 154);
  default:
    return random_finite();
  }
}

static uint32_t next_up(uint32_t bits, int steps) {
  return bits + (uint32_t)steps;
}

/* Vector output */

typedef struct {
  FILE *file;
  long count;
  long zeros;
  long subnormals;
  long infinities;
  long nans;
} vector_file;

static void emit(vector_file *out, int func, uint32_t a, uint32_t b, uint32_t c, uint32_t expected) {
  fprintf(out->file, "%02x%08x%08x%08x%08x\n", func, a, b, c, expected);
  out->count++;
}

/* Arithmetic results are counted by class for the summary line */
static void emit_fma(vector_file *out, int func, uint32_t a, uint32_t b, uint32_t c) {
  uint32_t expected = fma_reference(func, a, b, c);
  if (func <= FMA_FNMSAC) {
    if ((expected & 0x7FFFFFFFu) == 0)
      out->zeros++;
    else if ((expected & 0x7F800000u) == 0)
      out->subnormals++;
    else if ((expected & 0x7FFFFFFFu) == 0x7F800000u)
      out->infinities++;
    else if (expected == CANONICAL_NAN)
      out->nans++;
  }
  emit(out, func, a, b, c, expected);
}

static void emit_alu(vector_file *out, int func, uint32_t a, uint32_t b, uint32_t c) {
  emit(out, func, a, b, c, alu_reference(func, a, b, c));
}

/* FMA cases */

/* Every pair of special values, for every function, with a varying addend */
static void fma_special_pairs(vector_file *out) {
  for (int func = 0; func < FMA_FUNCS; func++)
    for (int i = 0; i < SPECIAL_COUNT; i++)
      for (int j = 0; j < SPECIAL_COUNT; j++) {
        uint32_t c = special_values[(i * 7 + j * 3 + func) % SPECIAL_COUNT];
        emit_fma(out, func, special_values[i], special_values[j], c);
        emit_fma(out, func, special_values[i], special_values[j], random_operand());
      }
}

/* Product near the addend's negation: massive cancellation and exact zeros */
static void fma_cancellation(vector_file *out, int func) {
  uint32_t a = random_in_range(60, 190);
  uint32_t b = random_in_range(60, 190);

  /* Short significands make the product exact, so the sum can cancel to zero */
  if (random_below(2)) {
    a &= 0xFFFFF000u;
    b &= 0xFFFFF000u;
  }
  float product = as_float(a) * as_float(b);
  uint32_t c = as_bits(product);
  int negate = func == FMA_FMACC || func == FMA_FNMACC;

  if (isinf(product) || product == 0.0f)
    c = random_finite();
  if (negate)
    c ^= 0x80000000u;
  c = next_up(c, (int)random_below(5) - 2);
  emit_fma(out, func, a, b, c);
}

/* Exact sum on or next to a rounding tie */
static void fma_near_tie(vector_file *out, int func) {
  uint32_t a = random_in_range(90, 160);
  uint32_t b = random_in_range(90, 160);
  double product = (double)as_float(a) * (double)as_float(b);
  float rounded = (float)product;
  double unit = (double)nextafterf(fabsf(rounded), INFINITY) - (double)fabsf(rounded);
  double tie = (double)rounded + copysign(unit / 2.0, product);
  double wanted = tie - product;
  uint32_t c = as_bits((float)wanted);
  int negate = func == FMA_FMSAC || func == FMA_FNMSAC;

  if (negate)
    c ^= 0x80000000u;
  if (random_below(2))
    c = next_up(c, (int)random_below(3) - 1);
  emit_fma(out, func, a, b, c);
}

/* Operands whose product lands near the subnormal range or beyond the largest normal */
static void fma_range_edges(vector_file *out, int func) {
  int sum;
  uint32_t a;
  uint32_t b;
  uint32_t c;

  if (random_below(2))
    sum = 127 - 160 + (int)random_below(50); /* product exponent from -160 to -111 */
  else
    sum = 127 + 120 + (int)random_below(16); /* product exponent from 120 to 135 */
  a = random_in_range(1, 254);
  int a_exponent = (int)((a >> 23) & 0xFF);
  int b_exponent = sum + 127 - a_exponent;
  if (b_exponent < 0) {
    b = make_float(random_sign(), 0, random_fraction());
  } else if (b_exponent > 254) {
    b = make_float(random_sign(), 254, random_fraction());
  } else {
    b = make_float(random_sign(), b_exponent, random_fraction());
  }
  switch (random_below(4)) {
  case 0:
    c = make_float(random_sign(), 0, random_fraction());
    break;
  case 1:
    c = random_in_range(sum - 5, sum + 5);
    break;
  case 2:
    c = random_sign();
    break;
  default:
    c = random_finite();
    break;
  }
  emit_fma(out, func, a, b, c);
}

/* Add operands a few binades apart, where the guard and sticky bits decide */
static void fma_add_alignment(vector_file *out, int func) {
  uint32_t a = random_in_range(1, 254);
  int exponent = (int)((a >> 23) & 0xFF) - (int)random_below(30);
  uint32_t b = make_float(random_sign(), exponent < 0 ? 0 : exponent, random_fraction());

  if (random_below(2)) {
    uint32_t swap = a;
    a = b;
    b = swap;
  }
  emit_fma(out, func, a, b, random_operand());
}

/* Addend partly below the product, so that its low bits leave the window as sticky
   bits, with a product near a rounding boundary */
static void fma_low_addend(vector_file *out, int func) {
  uint32_t a = make_float(random_sign(), 100 + (int)random_below(55), random_fraction() | 1u);
  uint32_t b = make_float(random_sign(), 100 + (int)random_below(55), random_fraction() | 1u);
  float product = as_float(a) * as_float(b);
  int exponent = (int)((as_bits(product) >> 23) & 0xFF);
  uint32_t c = make_float(random_sign(), exponent - 24 - (int)random_below(28), random_fraction() | 1u);

  emit_fma(out, func, a, b, c);
}

/* Exact ties of a product or a sum: half an ulp of the larger operand */
static void fma_exact_tie(vector_file *out, int func) {
  uint32_t a = random_in_range(2, 252) | 1u;
  uint32_t b;
  int exponent = (int)((a >> 23) & 0xFF);

  if (func == FMA_FMUL) {
    b = make_float(random_sign(), 1 + (int)random_below(253), 0x00400000u);
  } else {
    exponent -= 24 - (int)random_below(2);
    b = make_float(random_sign(), exponent < 0 ? 0 : exponent, random_below(2) ? 0 : random_fraction());
  }
  if (random_below(2)) {
    uint32_t swap = a;
    a = b;
    b = swap;
  }
  emit_fma(out, func, a, b, random_operand());
}

static void fma_random(vector_file *out, int func) {
  uint32_t a = random_operand();
  uint32_t b = random_operand();
  uint32_t c = random_operand();

  /* Keep the addend within reach of the product for part of the cases */
  if (random_below(3) == 0) {
    float product = as_float(a) * as_float(b);
    if (isfinite(product) && product != 0.0f) {
      int exponent = (int)((as_bits(product) >> 23) & 0xFF);
      c = random_in_range(exponent - 26, exponent + 26);
    }
  }
  emit_fma(out, func, a, b, c);
}

static void write_fma(vector_file *out, long target) {
  fma_special_pairs(out);
  while (out->count < target) {
    int func = (int)random_below(FMA_FUNCS + 8);
    if (func >= FMA_FUNCS)
      func = FMA_FMACC + (int)random_below(4); /* weight the fused forms */
    switch (random_below(9)) {
    case 0:
      fma_cancellation(out, func);
      break;
    case 1:
      fma_near_tie(out, func);
      break;
    case 2:
      fma_range_edges(out, func);
      break;
    case 3:
      fma_add_alignment(out, func);
      break;
    case 4:
      fma_exact_tie(out, func <= FMA_FMUL ? func : FMA_FMUL);
      break;
    case 5:
      fma_low_addend(out, func);
      break;
    default:
      fma_random(out, func);
      break;
    }
  }
}

/* ALU cases */

static const uint32_t integer_values[] = {
  0x00000000u, 0x00000001u, 0xFFFFFFFFu, 0x80000000u, 0x7FFFFFFFu,
  0x80000001u, 0x0000001Fu, 0x00000020u, 0x00000021u, 0xFFFFFFE0u,
  0x0000FFFFu, 0xFFFF0000u, 0x55555555u, 0xAAAAAAAAu, 0x00000002u,
};

#define INTEGER_COUNT ((int)(sizeof integer_values / sizeof integer_values[0]))

static uint32_t random_integer(void) {
  switch (random_below(6)) {
  case 0:
    return integer_values[random_below(INTEGER_COUNT)];
  case 1:
    return random32() >> random_below(32);
  case 2:
    return (uint32_t)-(int32_t)(random32() >> random_below(32));
  default:
    return random32();
  }
}

static void write_alu(vector_file *out, long target) {
  for (int func = 0; func < ALU_FUNCS; func++)
    for (int i = 0; i < INTEGER_COUNT; i++)
      for (int j = 0; j < INTEGER_COUNT; j++)
        emit_alu(out, func, integer_values[i], integer_values[j], integer_values[(i + j) % INTEGER_COUNT]);
  while (out->count < target)
    emit_alu(out, (int)random_below(ALU_FUNCS), random_integer(), random_integer(), random_integer());
}

/* The first line of each file holds the number of vectors that follow */
static int write_file(const char *path, long target, void (*writer)(vector_file *, long)) {
  vector_file out = {0};
  char header[16];

  out.file = fopen(path, "w");
  if (!out.file) {
    perror(path);
    return 1;
  }
  fprintf(out.file, "%08lx\n", 0L);
  writer(&out, target);
  snprintf(header, sizeof header, "%08lx\n", out.count);
  fseek(out.file, 0, SEEK_SET);
  fputs(header, out.file);
  fclose(out.file);
  printf("%s: %ld vectors", path, out.count);
  if (out.zeros + out.subnormals + out.infinities + out.nans > 0)
    printf(", arithmetic results: %ld zero, %ld subnormal, %ld infinite, %ld NaN",
           out.zeros, out.subnormals, out.infinities, out.nans);
  printf("\n");
  return 0;
}

int main(int argc, char **argv) {
  long fma_count = 300000;
  long alu_count = 120000;

  if (argc < 3) {
    fprintf(stderr, "usage: %s FMA_FILE ALU_FILE [FMA_COUNT ALU_COUNT [SEED]]\n", argv[0]);
    return 2;
  }
  if (argc >= 5) {
    fma_count = atol(argv[3]);
    alu_count = atol(argv[4]);
  }
  if (argc >= 6)
    state ^= strtoull(argv[5], NULL, 0);
  if (write_file(argv[1], fma_count, write_fma))
    return 1;
  return write_file(argv[2], alu_count, write_alu);
}
